export DESIGN_NAME = qfm
export PLATFORM = asap7
export QFM_ROOT QFM_REPORTS QFM_RESULTS QFM_REV

# libraries
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# LVT first maps the flops and clock buffers; SLVT is the second choice
export ASAP7_USE_VT = LVT SLVT

export SDC_FILE = $(QFM_ROOT)/flow/constraints/qfm_flow.sdc
export SKIP_REPORT_METRICS = 1

include $(QFM_ROOT)/flow/synth.mk
include $(QFM_ROOT)/flow/floorplan.mk
include $(QFM_ROOT)/flow/place.mk
include $(QFM_ROOT)/flow/cts.mk
include $(QFM_ROOT)/flow/route.mk
include $(QFM_ROOT)/flow/final.mk
