# Synthesis, layout and equivalence commands for the root Makefile.

SYNTH_VERSION := $(shell gatesyn --version 2>&1 | head -n 1)
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -n 1)

SYNTH_SCRIPT := tools/synth.tcl

# $(call synth_stage,OUT): OUT.v, OUT.sdc, OUT.stages and OUT.log
define synth_stage
	STAGE_OUT=$(1) gatesyn $(SYNTH_SCRIPT) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }
	grep -E '^(Warning|Note): \[(FLOW-04[0-2]|SDC-00[0-9])\]' $(1).log || true
	! grep -E '^Warning: \[SDC-' $(1).log
	cp $(SDC) $(1).sdc
endef

# $(call layout_stage,SCRIPT,IN,OUT): fails on a constraint that matches nothing
define layout_stage
	STAGE_IN=$(2) STAGE_OUT=$(3) laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(3).log $(1) > /dev/null \
	  || { tail -n 20 $(3).log; exit 1; }
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(3).log
endef

# $(call layout_check,SCRIPT,LOG): a check in the layout tool, whose exit
# code is the check's verdict and whose log holds its report
define layout_check
laypnr -threads $(THREADS) -no_init -no_splash -exit -log $(2) $(1) > /dev/null
endef

# $(call equiv_check,NETLIST,STAGES,DIR): proves NETLIST equal to the RTL
define equiv_check
	sh tools/equiv.sh $(1) $(2) $(3)
endef

# $(call equiv_differs,NETLIST,STAGES,DIR,REGISTER): passes only when the
# check of NETLIST against the RTL ends without a proof and names REGISTER
# among those that the RTL has no partner for
define equiv_differs
	@if sh tools/equiv.sh $(1) $(2) $(3) > $(3).log 2>&1; then \
	  echo "$(3): FAIL, $(1) was proved equal to the RTL"; exit 1; \
	fi
	@grep -E '\] Verdict: ' $(3).log | sed 's/^.*\] //' | cut -c1-120
	@grep -E 'registers without partner.*$(4)' $(3).log > /dev/null \
	  || { echo "$(3): FAIL, no register $(4) without partner"; exit 1; }
endef

# $(call equiv_traced,DIR,NET): after equiv_differs, the difference must be
# traced to a net whose name starts with NET; prints the differing outputs
# and the suspects
define equiv_traced
	@grep -q 'suspect: .* net $(2)' $(1).log \
	  || { echo "$(1): FAIL, the difference is not traced to a $(2) net"; exit 1; }
	@grep -E 'Found difference|suspect: ' $(1).log | sed 's/^.*\] //'
endef

# Stages after placement source the layout tool's own commands from these
# hooks (session.tcl after loading, then one named after the step).
export LAYOUT_HOOKS := tools/hooks
HOOK_FILES := $(wildcard tools/hooks/*.tcl)

# every tool that the flow and the checks call
TOOLS := gatesyn laypnr eqcheck poppy openroad signoff klayout python3 patch

.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: $(TOOLS)"
