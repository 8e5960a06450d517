# ============================================================================
# platform.mk  PDK views and cell choices for every level
# ============================================================================

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------

# Flops and clock buffers come from LVT, logic from LVT, RVT and SLVT.
CELL_GROUPS  := INVBUF_LVT_%_nldm_220122.lib.gz SIMPLE_LVT_%_nldm_211120.lib.gz \
                AO_LVT_%_nldm_211120.lib.gz OA_LVT_%_nldm_211120.lib.gz \
                SEQ_LVT_%_nldm_220123.lib \
                INVBUF_RVT_%_nldm_220122.lib.gz SIMPLE_RVT_%_nldm_211120.lib.gz \
                AO_RVT_%_nldm_211120.lib.gz OA_RVT_%_nldm_211120.lib.gz \
                SEQ_RVT_%_nldm_220123.lib \
                INVBUF_SLVT_%_nldm_220122.lib.gz SIMPLE_SLVT_%_nldm_211120.lib.gz \
                AO_SLVT_%_nldm_211120.lib.gz OA_SLVT_%_nldm_211120.lib.gz

cell_libs     = $(addprefix $(LIB_DIR)/asap7sc7p5t_,$(subst %,$(1),$(CELL_GROUPS)))
LIBS_SS      := $(call cell_libs,SS)
LIBS_FF      := $(call cell_libs,FF)
LIBS_TT      := $(call cell_libs,TT)

# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

CELL_GDS     := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The fake memories come with no layout and stay empty cells in the GDS.
GDS_ALLOW_EMPTY := fake.*

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------

# Fractional drive cells have poor pin access. Scan flops come in by the
# swap after the floorplan, and DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* \
                  DHL* DLL* *DFF*_ASAP7_75t_R

TAP_CELL     := TAPCELL_ASAP7_75t_L
FILL_CELLS   := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
SCAN_FLOP    := SDFHx1_ASAP7_75t_L
SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_L
TIE_HI       := TIEHIx1_ASAP7_75t_L
TIE_LO       := TIELOx1_ASAP7_75t_L
