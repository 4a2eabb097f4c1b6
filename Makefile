# Synthesis writes build/mcr_partition/synth/mcr_partition.v and build/mcr_top/synth/mcr_top.v (mcr_partition a black
# box) from constraints/LEVEL.sdc, which reads the mode from SIGNOFF_MODE (flow when unset) and leaves out the input
# drivers when MCR_VIEW is set. flow/flow.mk places both, and signoff/LEVEL.toml reads the flow's results/ folders.

MCR_ROOT := $(CURDIR)
MCR_BUILD := $(MCR_ROOT)/build
SIGNOFF ?= signoff

empty :=
space := $(empty) $(empty)
comma := ,

PARTITION_RTL = rtl/common/mcr_clock_gate.sv rtl/common/mcr_sram_256x64.sv rtl/common/mcr_sram_256x32.sv \
	rtl/common/mcr_regfile_128x64.sv $(sort $(wildcard rtl/partition/*.sv))
TOP_RTL = $(sort $(wildcard rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv))
PARTITION_SDC = constraints/mcr_partition.sdc
TOP_SDC = constraints/mcr_top.sdc

PARTITION_SYNTH_DIR = $(MCR_BUILD)/mcr_partition/synth
TOP_SYNTH_DIR = $(MCR_BUILD)/mcr_top/synth
PARTITION_NETLIST = $(PARTITION_SYNTH_DIR)/mcr_partition.v
TOP_NETLIST = $(TOP_SYNTH_DIR)/mcr_top.v

.PHONY: all synth syn-partition syn-top place-partition place-top check-placed equivalence early early-partition \
	early-top function-partition function-top ci test signoff signoff-partition signoff-top build-partition build-top \
	grid-estimate handoff handoff-timing \
	clean FORCE
all: synth

# content stamps
# A stage is redone when the content of its inputs or its tools changes, whatever the files' dates. The stamp is
# rewritten only when that content differs from the last run, and the stage depends on the stamp.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include flow/handoff.mk
include flow/mcr_top/merge.mk
include scripts/checks.mk

# synthesis
synth: syn-partition syn-top
syn-partition: $(PARTITION_NETLIST)
syn-top: $(TOP_NETLIST)

$(PARTITION_SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(PARTITION_RTL) $(PARTITION_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(PARTITION_NETLIST): $(PARTITION_SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) mcr_partition $(PARTITION_SYNTH_DIR) $(PARTITION_SDC) $(PARTITION_RTL) > $(PARTITION_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(PARTITION_SYNTH_DIR)/synth.log; exit 1; }
	cat $(PARTITION_SYNTH_DIR)/cells.txt

$(TOP_SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(TOP_NETLIST): $(TOP_SYNTH_DIR)/inputs.sha256
	$(SYNTHESIZE) mcr_top $(TOP_SYNTH_DIR) $(TOP_SDC) -blackbox mcr_partition $(TOP_RTL) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1; }
	cat $(TOP_SYNTH_DIR)/cells.txt

# placement
place-partition: $(PARTITION_NETLIST)
	$(MAKE) --no-print-directory place-mcr_partition

place-top: $(TOP_NETLIST)
	$(MAKE) --no-print-directory place-mcr_top

# unconstrained endpoints, unmatched names, illegal macros, unconnected supplies, and the floorplan targets
check-placed:
	$(MAKE) --no-print-directory check-mcr_partition

# equivalence of the placed partition with the RTL
equivalence: $(EQUIVALENCE_DIR)/pass

# the reference model's own tests, one of which feeds it an out-of-order stream
model-test:
	$(PYTHON) -m pytest -q model

# sign-off
# CI places only the partition, so the top's constraints are held to its synthesized netlist.
function-partition:
	$(SIGNOFF) run signoff/mcr_partition.toml --only lock,design,bench --out $(MCR_BUILD)/signoff/mcr_partition.function

# The mutants are drawn over every module, the partition's included, so they run once, at the top.
function-top:
	$(SIGNOFF) run signoff/mcr_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(MCR_BUILD)/signoff/mcr_top.function

early: early-partition early-top

early-partition:
	$(SIGNOFF) run signoff/mcr_partition.toml --early $(PARTITION_RESULTS)/3_3_place_gp.def \
		--out $(MCR_BUILD)/signoff/mcr_partition.early

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/mcr_top.toml --early $(TOP_NETLIST) --out $(MCR_BUILD)/signoff/mcr_top.early

# A release signs off both levels under the release bars, the partition first, since the top's levels check reads
# its report, and runs the project's own checks on the same netlists. The top is laid out while the partition is
# signed off, and the own checks run while the top is signed off; their output goes to build/own-checks.log and is
# printed when they end. -k lets each side finish when the other fails, and the target fails if either does.
SIGNOFF_FLAGS ?= --release -j 10
OWN_LOG = $(MCR_BUILD)/own-checks.log
signoff:
	$(MAKE) --no-print-directory -k -j 3 signoff-top own-checks-built

.PHONY: own-checks-built
own-checks-built: build-top
	@echo "own checks: started, output in $(OWN_LOG)"
	@$(MAKE) --no-print-directory check-own > $(OWN_LOG) 2>&1; status=$$?; cat $(OWN_LOG); exit $$status

# the physical flow makes the routed databases, GDS and views that the configurations name
# Each level's stages run in order, one job at a time, also under the release's parallel make.
build-partition: place-partition
	$(MAKE) -j 1 --no-print-directory route-mcr_partition views-mcr_partition

build-top: build-partition syn-top
	$(MAKE) -j 1 --no-print-directory place-mcr_top route-mcr_top views-mcr_top

signoff-partition: build-partition
	$(SIGNOFF) run signoff/mcr_partition.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-partition build-top
	$(SIGNOFF) run signoff/mcr_top.toml $(SIGNOFF_FLAGS)

# the top's drop fed at the bump points, estimated on the routed top in minutes, where sign-off's takes an hour
# The partitions draw the power of their own sign-off run (s11), and the top's cells the rest of the top's (s09).
ESTIMATE_WORK = $(MCR_BUILD)/grid_estimate
ESTIMATE_DEF ?= $(TOP_RESULTS)/6_final.def
ESTIMATE_PARTITION_MW = 37.38
ESTIMATE_TOP_CELLS_MW = 18.5
grid-estimate:
	mkdir -p $(ESTIMATE_WORK)
	for net in VDD VSS; do \
		TECH_LEF=$(ORFS_PLATFORM)/lef/asap7_tech_1x_201209.lef CELL_LEFS="$(CELL_LEFS)" PARTITION_LEF=$(PARTITION_LEF) \
		ESTIMATE_DEF=$(ESTIMATE_DEF) SUPPLY_VOLTS=0.7 PARTITION_MW=$(ESTIMATE_PARTITION_MW) \
		TOP_CELLS_MW=$(ESTIMATE_TOP_CELLS_MW) ESTIMATE_NET=$$net ESTIMATE_POINTS=$(MCR_ROOT)/signoff/mcr_top.bumps.toml \
		ESTIMATE_OUT=$(ESTIMATE_WORK)/$$net.voltage.csv openroad -no_splash -exit scripts/grid_estimate.tcl \
		> $(ESTIMATE_WORK)/$$net.log 2>&1 || { tail $(ESTIMATE_WORK)/$$net.log; exit 1; }; \
		grep -H "fed at\|Percentage drop" $(ESTIMATE_WORK)/$$net.log; \
	done

# continuous integration
# Each step runs on its own, so one failure does not hide the others, and the last line counts them.
CI_STEPS = model-test function-partition function-top syn-partition place-partition check-placed check-floorplan-case \
	equivalence scan-sim-mcr_partition scan-sim-case early-partition syn-top early-top
CI_LOGS = $(MCR_BUILD)/ci

ci:
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); result=PASS; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
		fi; \
		echo "$$result $$step ($$(( $$(date +%s) - start )) s, $(patsubst $(MCR_ROOT)/%,%,$(CI_LOGS))/$$step.log)"; \
		[ $$result = PASS ] || tail -15 $(CI_LOGS)/$$step.log | sed 's/^/    /'; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

test: ci

clean:
	rm -rf $(PARTITION_SYNTH_DIR) $(TOP_SYNTH_DIR) $(EQUIVALENCE_DIR) $(CI_LOGS)

FORCE:
