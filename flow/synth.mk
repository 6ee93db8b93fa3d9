export VERILOG_FILES = $(addprefix $(QFM_ROOT)/,$(QFM_RTL_FILES))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = MERGE_WAYS $(MERGE_WAYS) WINDOW_DEPTH $(WINDOW_DEPTH)
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
# the window entries are flops by design
export SYNTH_MEMORY_MAX_BITS = 16384
