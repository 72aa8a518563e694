# KIT
export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# CLOCK TREES
# Every tree is built of SLVT buffers: at 200 ps they are about 15% faster than LVT, which
# brings the bank's tree down to the plan's latency, and one Vt in every tree keeps the
# trees' delays in step from corner to corner.
export FLOW_CLOCK_VT = SL

# SOURCES
# Every level reads the whole RTL list of the top and elaborates its own module.
export VERILOG_FILES = $(shell jq -r '.files[]' design.json)
export SDC_FILE = constraints/$(DESIGN_NAME).func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_REPEATABLE_BUILD = 1

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) gives slow carry chains on this kit, so adders are left to ABC.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1176
