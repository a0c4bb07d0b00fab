# =============================================================================
# kit.mk
# ASAP7 views, corners and cell choices
# =============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# -----------------------------------------------------------------------------
# Liberty by corner
# -----------------------------------------------------------------------------
# Logic is LVT. The RVT sequential library is read for the ICGx1 cell that the
# clock gate wrapper instantiates, and the SLVT buffers for the clock trees.
kit_libs = $(LIB_DIR)/asap7sc7p5t_AO_LVT_$(1)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_OA_LVT_$(1)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_$(1)_nldm_211120.lib.gz \
           $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
           $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_$(1)_nldm_220123.lib \
           $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_$(1)_nldm_220122.lib.gz

LIBS_SS := $(call kit_libs,SS)
LIBS_TT := $(call kit_libs,TT)
LIBS_FF := $(call kit_libs,FF)

# The memory view is typical only, in ns and pF, so it is read after the cells
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib

# -----------------------------------------------------------------------------
# Physical views
# -----------------------------------------------------------------------------
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeram7_256x256.lef
RC_SCRIPT  := $(PLATFORM_DIR)/setRC.tcl
RC_RULES   := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS     := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Layouts of the cells, and the layer numbers that the stream takes from the
# kit's KLayout technology
CELL_GDS     := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# -----------------------------------------------------------------------------
# Cells kept out of synthesis
# -----------------------------------------------------------------------------
# Fractional sizes crowd the pins. Scan flops and clock gates are placed by the
# flow, and only flops with a scan twin are mapped (DFFHQx4 and the latches have none).
# SLVT cells serve only as clock buffers, which the tree builder takes by name.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* *_ASAP7_75t_R *_ASAP7_75t_SL

export PLATFORM_DIR LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS RC_SCRIPT RC_RULES TRACKS DONT_USE
