# synthesis, place and route, and equivalence tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
# Release layouts are built with 4 threads, the default; a run repeats exactly only at the
# thread count it was built with, and another count gives another layout.
THREADS ?= 4

# the flow's stages run on laypnr
OPENROAD_EXE := $(shell command -v $(LAYPNR))

SYNTH_SCRIPTS := tools/synth.tcl
EQUIV_SCRIPTS := tools/eqcheck.sh tools/eqcheck_netlist.tcl

# every tool that the flow calls
.PHONY: check-tools
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) signoff openroad; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# gatesyn: netlist, reports and the stages that guide eqcheck
define run_synthesis
	PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	  || (tail -20 $(1)/synth.log; false)
endef

# laypnr on a script of OpenROAD commands
run_layout_script = $(LAYPNR) -exit -no_init -threads $(THREADS) $(1)

# laypnr's database as DEF, which openroad and signoff read
define write_def
	echo 'read_db $(1); write_def $(2)' > $(2).tcl
	$(call run_layout_script,$(2).tcl) > $(2).log 2>&1 || (tail $(2).log; false)
endef

# eqcheck of the placed netlist against the RTL
define run_equivalence
	PLACED_ODB=$(2) NETLIST_FILE=$(abspath $(1))/placed.v $(call run_layout_script,tools/eqcheck_netlist.tcl) > $(1)/netlist.log 2>&1
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) tools/eqcheck.sh $(1)/work $(1)/placed.v $(3) $(4) > $(1)/eqcheck.log 2>&1; \
	  status=$$?; grep -m1 'Verdict' $(1)/eqcheck.log || tail -5 $(1)/eqcheck.log; test $$status -eq 0
endef

# the floorplan and scan check on laypnr
define run_floorplan_check
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_CONFIG=$(3) FLOORPLAN_DEF=$(1) PLACED_DEF=$(2) \
	  $(call run_layout_script,scripts/check_floorplan.tcl) > $(4) 2>&1; \
	  status=$$?; grep -v '^read \|generated-by' $(4); test $$status -eq 0
endef

# poppy: four-state simulation; $(1) log, $(2) top modules, $(3) list of cell models, $(4) sources and plusargs
POPPY ?= poppy
SIM_THREADS ?= 4
define simulate
	$(POPPY) sim -nospecify --threads $(SIM_THREADS) $(addprefix --top ,$(2)) -f $(3) $(4) > $(1) 2>&1
endef

# poppy: the cells' flops from a random start, with the activity of the netlist's nets from time $(2) (ps) as SAIF in $(1)
# From an all-unknown start the netlist keeps unknowns that the RTL drops, so the flops start random instead.
activity_options = -initreg random:1 --activity $(1) --activity-scope balloch_dsf_tb.dut --activity-from $(2)

# laypnr writes a congestion report only where gcell edges are left over capacity; without the first one, the total
# of its first congestion table must read 0, and an empty report stands for it
define copy_congestion_reports
	for report in $(1)/congestion*.rpt; do if test -f $$report; then cp $$report $(2)/; fi; done
	test -f $(2)/congestion.rpt || grep -m1 -E '^Total +[0-9]+ +[0-9]+ ' $(2)/flow.log | grep -qE '/ +0$$'
	test -f $(2)/congestion.rpt || : > $(2)/congestion.rpt
endef
