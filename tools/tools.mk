# synthesis and the equivalence check, as the Makefile runs them

ASAP7 = $(FLOW_HOME)/platforms/asap7
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SRAM_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64,$(ASAP7)/lib/NLDM/$(macro).lib)

# synthesis
# SYNTHESIZE TOP OUT_DIR SDC [-blackbox MODULE] SOURCES
SYNTHESIZE = gatesyn tools/synth.tcl
TOOL_VERSIONS = $(shell gatesyn --version; eqcheck --version; laypnr -version 2>&1 | tail -1)

# equivalence of the partition after global placement
# The placed netlist is proved register by register against the word-level reading of the RTL that synthesis
# wrote beside its netlist. The checker refuses paths through a link and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below. scan_out is taken off both sides and scan_en
# is held low, which leaves the chains to the scan shift simulation.
EQUIVALENCE_DIR = $(MCR_BUILD)/eqcheck/mcr_partition

.PHONY: eqcheck
eqcheck: equivalence
PLACED_PARTITION_DB = $(PARTITION_RESULTS)/3_3_place_gp.odb

$(EQUIVALENCE_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(PLACED_PARTITION_DB) $(PARTITION_SYNTH_DIR)/words.v tools/tools.mk tools/placed_netlist.tcl tools/partition_equivalence.yaml,$(TOOL_VERSIONS))

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha256
	rm -f $@
	real=$$(realpath -m $(EQUIVALENCE_DIR)) && rm -rf $$real/in $$real/job.yaml && mkdir -p $$real/in && \
	sed -e 's/, scan_out);$$/);/' -e '/^  output \[3:0\] scan_out;$$/d' $(PARTITION_SYNTH_DIR)/words.v > $$real/in/reference.v && \
	MCR_PLACED_DB=$(PLACED_PARTITION_DB) MCR_NETLIST=$$real/in/placed.v \
		laypnr -exit -no_init tools/placed_netlist.tcl > $$real/placed_netlist.log 2>&1 && \
	sed 's|LIBERTY_FILES|$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(SRAM_LIBS)))|' tools/partition_equivalence.yaml > $$real/job.yaml && \
	cd $$real && eqcheck --config job.yaml
	touch $@

# scan shift simulation
# The script fills in {top} and {files}.
SCAN_SIMULATOR = poppy sim --threads 4 --build-threads 4 --top {top} -f {files}

# static timer for the flat timing across the hierarchy
# sta took over 7 minutes and 12 GB a session on the whole design; this one takes about 10 s.
STATIC_TIMER = laypnr -exit -no_init -threads 4
