5b7c699347471c3dbb4eb799b15305642150881ee1cd706c389d1157d717b35b  build/sie_lane/final.def
34969d7eb86cf279bca2a81d3e85bb1272dabdb3b0607ba680bdaa1f12df1e2b  build/sie_lane/final.gds
6fd96a32093036d25c361ed21ef1586f1734387f0132b9d2214c95c55a8d503e  build/sie_top/final.def
d9b8d7c1ec732d35431f1daffbaa5786be852775e220488b3c7c3b56b7a51346  build/sie_top/final.gds
