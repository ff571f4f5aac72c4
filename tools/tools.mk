# SYNTHESIS
# $(call synthesize,TOP,FILE LIST,SDC,OUTPUT FOLDER,EXTRA WORDS)
synthesize = gatesyn tools/synth.tcl top=$(1) rtl=$(2) sdc=$(3) out=$(4) threads=$(THREADS) $(5)
synthesis_version = gatesyn --version

# LAYOUT
# $(call layout,SCRIPT): runs one Tcl script of OpenROAD commands
layout = laypnr -exit $(1)
layout_version = laypnr -version

# SIMULATION AND EQUIVALENCE
simulator = poppy
equivalence = eqcheck

# TOOL PRESENCE
tool_commands = gatesyn laypnr poppy eqcheck signoff verilator openroad

.PHONY: tools-present
tools-present:
	@for tool in $(tool_commands); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(synthesis_version)
	@$(layout_version)
