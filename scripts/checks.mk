# final results of both levels
CHECK_BUILD ?= $(MCR_BUILD)
CHECK_WORK ?= $(MCR_BUILD)/checks
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
check_results = $(CHECK_BUILD)/$(1)/results/asap7/$(1)/base
CHECK_PARTITION = $(call check_results,mcr_partition)
CHECK_TOP = $(call check_results,mcr_top)
CHECK_PARTITION_NETLIST ?= $(CHECK_PARTITION)/6_final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/6_final.v

# tool commands, from tools/tools.mk
FLAT_TIMER ?= $(STATIC_TIMER)
CHECK_SIMULATOR ?= $(SCAN_SIMULATOR)

# a command and its time
timed = start=$$(date +%s); $(1); status=$$?; echo "$(2): $$(( $$(date +%s) - start )) s"; exit $$status

.PHONY: check-own check-flat-timing check-slvt check-xprop check-bist-netlist check-outline check-cases \
	check-case-flat-timing check-case-slvt check-case-xprop check-case-bist check-case-outline
check-own:
	@failed=; for check in check-slvt check-outline check-xprop check-flat-timing check-bist-netlist scan-sim-final; do \
		$(CHECK_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks: PASS"

# flat timing
# ASAP7 has one set of extraction rules, so each level's routed SPEF serves both corners.
FLAT_MODES = func mbist scan_shift scan_capture
FLAT_CORNERS = SS FF
FLAT_WORK = $(CHECK_WORK)/flat_timing
FLAT_SDC ?= $(MCR_ROOT)/constraints/mcr_top.sdc
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_MACRO_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(NLDM)/$(macro).lib)
# the cell groups of the platform's WC and BC lists, with their release dates
FLAT_GROUPS = AO:211120 INVBUF:220122 OA:211120 SEQ:220123 SIMPLE:211120
flat_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(FLAT_GROUPS),$(wildcard \
	$(NLDM)/asap7sc7p5t_$(word 1,$(subst :, ,$(group)))_$(vt)_$(1)_nldm_$(word 2,$(subst :, ,$(group))).lib*))) $(FLAT_MACRO_LIBS)
# The port budgets' reference register comes from a session of the routed top with the partitions as their
# timing views of the same corner (scripts/port_reference.tcl), and the flat session of that mode and corner
# counts the budgets from it.
FLAT_VIEWS = $(CHECK_BUILD)/mcr_partition/views
flat_reference = SIGNOFF_MODE=$(1) MCR_FLAT_CORNER=$(2) MCR_REFERENCE_RESULT=$(FLAT_WORK)/$(1)_$(2).reference \
	MCR_FLAT_LIBS_SS="$(call flat_libs,SS)" MCR_FLAT_LIBS_FF="$(call flat_libs,FF)" \
	MCR_REFERENCE_VIEW_SS=$(FLAT_VIEWS)/mcr_partition_WC.lib MCR_REFERENCE_VIEW_FF=$(FLAT_VIEWS)/mcr_partition_BC.lib \
	MCR_REFERENCE_ODB=$(CHECK_TOP)/6_final.odb MCR_FLAT_TOP_SPEF=$(CHECK_TOP)/6_final.spef MCR_FLAT_SDC=$(FLAT_SDC) \
	$(FLAT_TIMER) $(MCR_ROOT)/scripts/port_reference.tcl > $(FLAT_WORK)/$(1)_$(2).reference.log 2>&1
flat_session = $(call flat_reference,$(1),$(2)); \
	SIGNOFF_MODE=$(1) MCR_FLAT_CORNER=$(2) MCR_FLAT_RESULT=$(FLAT_WORK)/$(1)_$(2).result \
	MCR_FLAT_REFERENCE="$$(cut -d' ' -f3- $(FLAT_WORK)/$(1)_$(2).reference 2>/dev/null)" \
	MCR_FLAT_LIBS_SS="$(call flat_libs,SS)" MCR_FLAT_LIBS_FF="$(call flat_libs,FF)" \
	MCR_FLAT_INSTANCES="$(foreach index,0 1 2 3 4 5 6 7,u_partition$(index))" \
	MCR_FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) MCR_FLAT_TOP_SPEF=$(CHECK_TOP)/6_final.spef \
	MCR_FLAT_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) MCR_FLAT_PARTITION_SPEF=$(CHECK_PARTITION)/6_final.spef \
	MCR_FLAT_SDC=$(FLAT_SDC) $(FLAT_TIMER) $(MCR_ROOT)/scripts/flat_timing.tcl > $(FLAT_WORK)/$(1)_$(2).log 2>&1

# The table lists every session. A session that ended without its result line, an unannotated driver or a
# negative slack fails the check.
define flat_table
	@printf '%-13s %-6s %12s %14s %12s %14s %12s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" unannotated
	@failed=0; for corner in $(2); do for mode in $(1); do \
		if [ ! -s $(FLAT_WORK)/$${mode}_$${corner}.result ]; then \
			echo "flat timing: FAIL $$mode $$corner ended without a result, see $(FLAT_WORK)/$${mode}_$${corner}.log"; \
			grep -m3 "FAIL\|Error" $(FLAT_WORK)/$${mode}_$${corner}.log; failed=1; continue; \
		fi; \
		set -- $$(cat $(FLAT_WORK)/$${mode}_$${corner}.result); \
		printf '%-13s %-6s %12s %14s %12s %14s %12s\n' $$1 $$2 $$3 $$4 $$5 $$6 $$7; \
		if [ "$$7" != 0 ]; then echo "flat timing: FAIL $$1 $$2 has $$7 unannotated drivers"; failed=1; fi; \
		case "$$3$$5" in *-*) echo "flat timing: FAIL $$1 $$2 has a negative slack"; failed=1;; esac; \
	done; done; \
	sed -n '/^worst setup paths/,/^Startpoint/p' $(FLAT_WORK)/func_SS.log 2>/dev/null | head -20; \
	[ $$failed = 0 ] && echo "flat timing: PASS" || { echo "flat timing: FAIL"; exit 1; }
endef

check-flat-timing:
	@test -n "$(FLAT_TIMER)" || { echo "flat timing: FAIL no timer command (STATIC_TIMER)"; exit 1; }
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	@start=$$(date +%s); $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(call flat_session,$(mode),$(corner));)) \
		echo "flat timing: $(words $(FLAT_MODES) $(FLAT_MODES)) sessions in $$(( $$(date +%s) - start )) s"
	$(call flat_table,$(FLAT_MODES),$(FLAT_CORNERS))

# SLVT share
check-slvt:
	@$(call timed,$(PYTHON) $(MCR_ROOT)/scripts/slvt_share.py mcr_partition=$(CHECK_PARTITION_NETLIST) mcr_top=$(CHECK_TOP_NETLIST),slvt share)

# four-state simulation
# The top runs with the partition's netlist in all eight places. Until the top is routed, XPROP_LEVELS can name
# the partition's netlist and the RTL alone (partition rtl).
XPROP_LEVELS ?= top partition rtl
XPROP_WORK = $(CHECK_WORK)/xprop
xprop_sim = $(PYTHON) $(MCR_ROOT)/scripts/xprop_sim.py --simulator "$(CHECK_SIMULATOR)"
xprop_top = $(xprop_sim) --top mcr_top --netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_PARTITION_NETLIST) \
	--work $(XPROP_WORK)/top
xprop_partition = $(xprop_sim) --top mcr_partition --netlist $(CHECK_PARTITION_NETLIST) --work $(XPROP_WORK)/partition
xprop_rtl = $(xprop_sim) --top mcr_top --rtl $(addprefix $(MCR_ROOT)/,$(TOP_RTL)) --work $(XPROP_WORK)/rtl

check-xprop:
	@failed=0; $(foreach level,$(XPROP_LEVELS),($(call timed,$(xprop_$(level)),four-state $(level))) || failed=1;) \
		exit $$failed

# BIST on the final netlists
# The testbench's mbist run starts March C- from the TAP and over AHB-Lite and checks every result. It runs once
# clean and with a stuck bit in one macro of each of two partitions, which it must report in the named macro at
# the named address.
BIST_WORK = $(CHECK_WORK)/bist
BIST_FAULT = u_partition3.u_buffer.u_bank_b.u_ram_hi.u_macro,201,37
BIST_FAULT_OTHER = u_partition6.u_lists.u_descriptor_ram.u_macro,90,3
BIST_BENCH = $(MCR_ROOT)/tb/mcr_bench_pkg.sv $(MCR_ROOT)/tb/mcr_tb.sv
bist_sim = $(PYTHON) $(MCR_ROOT)/scripts/bist_netlist_sim.py --simulator "$(CHECK_SIMULATOR)" --bench $(BIST_BENCH) \
	--netlist $(CHECK_TOP_NETLIST)

check-bist-netlist:
	@failed=0; \
	($(call timed,$(bist_sim) --partition-netlist $(CHECK_PARTITION_NETLIST) --work $(BIST_WORK)/clean \
		+test=mbist +seed=1,bist clean)) || failed=1; \
	($(call timed,$(bist_sim) --partition-netlist $(CHECK_PARTITION_NETLIST) --work $(BIST_WORK)/fault \
		+test=mbist +seed=1 +sram_fault=$(BIST_FAULT),bist fault)) || failed=1; \
	($(call timed,$(bist_sim) --partition-netlist $(CHECK_PARTITION_NETLIST) --work $(BIST_WORK)/fault_other \
		+test=mbist +seed=1 +sram_fault=$(BIST_FAULT_OTHER),bist fault in another partition)) || failed=1; \
	exit $$failed

# outline and utilization
CHECK_LEFS = $(CELL_LEFS) $(MACRO_LEF_FILES)
check-outline:
	@start=$$(date +%s); failed=0; \
	$(PYTHON) $(MCR_ROOT)/scripts/outline_check.py partition --def $(CHECK_PARTITION)/6_final.def \
		--floorplan $(CHECK_BUILD)/mcr_partition/floorplan/floorplan.mk --lef $(CHECK_LEFS) || failed=1; \
	$(PYTHON) $(MCR_ROOT)/scripts/outline_check.py top --def $(CHECK_TOP)/6_final.def \
		--floorplan $(CHECK_BUILD)/mcr_top/floorplan/floorplan.mk --lef $(CHECK_LEFS) $(CHECK_BUILD)/mcr_partition/views/mcr_partition.lef \
		|| failed=1; \
	echo "outline: $$(( $$(date +%s) - start )) s"; exit $$failed

# failing cases
# Each check must refuse one bad input, with the reason in its log.
CASE_WORK = $(CHECK_WORK)/cases
check-cases:
	@mkdir -p $(CASE_WORK); failed=; for case in flat-timing slvt xprop bist outline; do \
		start=$$(date +%s); \
		if $(CHECK_MAKE) check-case-$$case > $(CASE_WORK)/$$case.log 2>&1; then result=refused; \
		else result="NOT REFUSED"; failed="$$failed $$case"; fi; \
		echo "case $$case: $$result ($$(( $$(date +%s) - start )) s, $(CASE_WORK)/$$case.log)"; \
	done; \
	[ -z "$$failed" ] || { echo "cases not refused:$$failed"; exit 1; }

# a bound on the paths through u_partition0/request_valid that no path meets, read as a setup miss of over 500 ps
check-case-flat-timing:
	@mkdir -p $(CASE_WORK)
	! $(CHECK_MAKE) FLAT_SDC=$(MCR_ROOT)/tests/cases/flat_timing_tight.sdc FLAT_WORK=$(CASE_WORK)/flat_timing \
		check-case-flat-timing-run > $(CASE_WORK)/flat_timing.out 2>&1
	cat $(CASE_WORK)/flat_timing.out
	grep -q "flat timing: FAIL func SS has a negative slack" $(CASE_WORK)/flat_timing.out
	@# the miss must be the bound's, some 1 ns, and not one that the design has without it
	awk '{ exit !($$3 < -500) }' $(CASE_WORK)/flat_timing/func_SS.result

.PHONY: check-case-flat-timing-run
check-case-flat-timing-run:
	@test -n "$(FLAT_TIMER)"
	@rm -rf $(FLAT_WORK) && mkdir -p $(FLAT_WORK)
	@$(call flat_session,func,SS)
	$(call flat_table,func,SS)

# a partition with three SLVT cells among five, taps aside
check-case-slvt:
	@mkdir -p $(CASE_WORK)
	! $(PYTHON) $(MCR_ROOT)/scripts/slvt_share.py mcr_partition=$(MCR_ROOT)/tests/cases/slvt_heavy.v > $(CASE_WORK)/slvt.out
	cat $(CASE_WORK)/slvt.out
	grep -q "slvt share: FAIL mcr_partition has 60.0% SLVT cells" $(CASE_WORK)/slvt.out

# the partition with its request_valid flop fed from its own output, so that no reset sets it
check-case-xprop:
	$(PYTHON) $(MCR_ROOT)/tests/cases/rewire_pin.py --netlist $(CHECK_PARTITION_NETLIST) \
		--out $(CASE_WORK)/xprop/mcr_partition.v --instance 'u_lists\.request_valid_q\$$.*' --pin D --own-pin QN
	! $(xprop_sim) --top mcr_partition --netlist $(CASE_WORK)/xprop/mcr_partition.v --work $(CASE_WORK)/xprop/sim \
		> $(CASE_WORK)/xprop/sim.out
	cat $(CASE_WORK)/xprop/sim.out
	grep -q "UNKNOWN edge 8: request_valid = x" $(CASE_WORK)/xprop/sim.out

# the fail flag of bank B's upper macro never set, with the stuck bit in that macro of u_partition3
check-case-bist:
	$(PYTHON) $(MCR_ROOT)/tests/cases/rewire_pin.py --netlist $(CHECK_PARTITION_NETLIST) \
		--out $(CASE_WORK)/bist/mcr_partition.v --instance 'u_buffer\.u_bank_b\.u_ram_hi\.bist_fail\$$.*' \
		--pin D --net scan_en
	! $(bist_sim) --partition-netlist $(CASE_WORK)/bist/mcr_partition.v --work $(CASE_WORK)/bist/sim \
		+test=mbist +seed=1 +sram_fault=$(BIST_FAULT) > $(CASE_WORK)/bist/sim.out
	cat $(CASE_WORK)/bist/sim.out
	grep -q "BIST_FAIL_LO" $(CASE_WORK)/bist/sim.out

# a top outline of 602.64 x 320.76 um
check-case-outline:
	@mkdir -p $(CASE_WORK)
	! $(PYTHON) $(MCR_ROOT)/scripts/outline_check.py top --def $(MCR_ROOT)/tests/cases/top_wrong_aspect.def \
		--floorplan $(MCR_ROOT)/tests/cases/top_wrong_aspect.mk --lef $(CHECK_BUILD)/mcr_partition/views/mcr_partition.lef \
		> $(CASE_WORK)/outline.out
	cat $(CASE_WORK)/outline.out
	grep -q "outline: FAIL aspect 1.8788 is not 2:1" $(CASE_WORK)/outline.out

# scan shift simulation on the routed netlists of both levels
.PHONY: scan-sim-final
scan-sim-final:
	$(CHECK_MAKE) scan-sim-mcr_partition SCAN_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST)
	$(CHECK_MAKE) scan-sim-mcr_top SCAN_PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) SCAN_TOP_NETLIST=$(CHECK_TOP_NETLIST)
