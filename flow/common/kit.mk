# Kit views shared by both levels

# Graded views from make grade, under the kit's own file names
GRADE_DIR ?= $(PROJECT_ROOT)/build/grade
export GRADE_DIR
export LIB_DIR = $(GRADE_DIR)/lib
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# The clock gate and the port driver of the constraints are RVT cells, so the
# RVT buffer and sequential views are read too, with every RVT cell barred
# from mapping and repair.
RVT_SLOW = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_FAST = $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
STAGING_SLOW = $(LIB_DIR)/fakeregfile_128x64_SS.lib
STAGING_FAST = $(LIB_DIR)/fakeregfile_128x64_FF.lib
export ADDITIONAL_LIBS = $(STAGING_SLOW) $(RVT_SLOW) $(LEVEL_SLOW_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(LEVEL_LEFS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(LEVEL_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Fill every flavour that is placed. The RVT clock gates need RVT fillers
# beside them, which the platform's list leaves out.
export FILL_CELLS = $(foreach vt,L SL R,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

# Repair at the slow and fast corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(STAGING_SLOW) $(RVT_SLOW) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(STAGING_FAST) $(RVT_FAST) $(LEVEL_FAST_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R ENA CLK GCLK SE
export CLOCK_GATE_MIN_REGISTERS = 8

# Setup script that every stage reads
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)setup.tcl
