# Collective-reduction engine
include $(sort $(wildcard mk/*.mk))
