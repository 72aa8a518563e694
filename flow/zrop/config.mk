export DESIGN_NAME = zrop
include flow/common.mk

# The partitions are hardened alone. Synthesis sees them as black boxes, and the later
# stages read their abstracts.
export SYNTH_BLACKBOXES = zrop_bank zrop_ingress
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_zrop.tcl
export FLOW_PARTITIONS = zrop_bank zrop_ingress

# The bank's RTL names the SRAM, so the top reads its views although it holds none.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

include flow/zrop/place.mk
include flow/zrop/route.mk
