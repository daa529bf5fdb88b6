# Scan shift and four-state runs

# With -nospecify the kit's cells run at zero delay and their delayed inputs
# follow the pins. The simulator settles each clock edge through gates and
# buffers before any flop output moves, so flops of different clock depth
# shift without a race. A race would show as a chain one flop short.
SIMULATE = timeout 900 poppy sim -nospecify --threads 4 --build-threads 4 --seed 1
VERIF := $(BUILD)/verif

# Many runs of one build
# Each line of the file $(1) is the plusargs of one run of the sources and
# options $(3). Run N (from 1) leaves its output in $(2)/runN.log and its exit
# status in $(2)/runN.status, 124 where it timed out. The simulator runs as
# many rows at once as it may use CPUs, so it is held to eight, and each row
# simulates on one thread.
SIMULATE_RUN_CPUS := 0-7
simulate_runs = rm -rf $(2) && mkdir -p $(2) \
	&& { taskset -c $(SIMULATE_RUN_CPUS) timeout 3600 poppy batch --plain -nospecify --threads 1 --build-threads 4 \
		--seed 1 --timeout 300 --lanes $(1) --out $(2)/batch $(3) > $(2)/batch.log 2>&1; \
	test -s $(2)/batch/records.txt || { echo "simulator: no run of $(1) started"; tail -5 $(2)/batch.log; false; }; } \
	&& while read -r row outcome rest; do \
		cat $(2)/batch/rows/$$row/stdout $(2)/batch/rows/$$row/stderr > $(2)/run$$((row + 1)).log 2>/dev/null; \
		status=$$(echo "$$rest" | sed -n 's/.*status=\([0-9]*\).*/\1/p'); \
		echo "$${status:-124}" > $(2)/run$$((row + 1)).status; \
	done < $(2)/batch/records.txt

# Kit cell and macro models
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := -v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
MACRO_MODELS := +define+FUNCTIONAL \
	$(foreach macro,$(MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist,-v $(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v)

# Stitched netlist and chain order. SIM_NETLIST may name the final netlist.
SIM_NETLIST ?= $(FLOW)/detail_place/$(DESIGN).v
SCAN_CHAINS ?= $(FLOW)/scan_stitch/scan_chains.tsv

$(FLOW)/scan_stitch/scan_chains.tsv: $(FLOW)/scan_stitch/$(DESIGN).odb ;

.PHONY: scan-shift scan-shift-selftest xprop-rtl xprop-netlist xprop-selftest xprop-netlist-selftest

# Scan shift of $(1) into the log $(2)
# A run passes only on exit 0 with the bench's pass line, so a crash or a
# time-out fails.
SCAN_DIR := $(VERIF)/scan
SCAN_LENGTHS = mkdir -p $(SCAN_DIR) && $(PYTHON) scripts/scan_bench.py lengths $(SCAN_CHAINS) $(SIM_NETLIST) \
	$(SCAN_DIR)/scan_chains.svh
scan_simulate = $(SIMULATE) --top scan_tb +incdir+$(SCAN_DIR) tests/scan/scan_tb.sv $(1) \
	$(CELL_MODELS) $(MACRO_MODELS) > $(2) 2>&1; status=$$?; grep '^chain \|^SCAN ' $(2); \
	test $$status -eq 0 && grep -q '^SCAN PASS' $(2)

scan-shift: $(SCAN_CHAINS) $(SIM_NETLIST) scripts/scan_bench.py tests/scan/scan_tb.sv
	$(SCAN_LENGTHS)
	$(call scan_simulate,$(SIM_NETLIST),$(SCAN_DIR)/shift.log)

# Scan self-test copies
# A skipped flop leaves its chain one short.
SCAN_BREAKS := cut cross skip

scan-shift-selftest: $(SCAN_CHAINS) $(SIM_NETLIST) scripts/scan_bench.py tests/scan/scan_tb.sv
	$(SCAN_LENGTHS)
	@for kind in $(SCAN_BREAKS); do \
		$(PYTHON) scripts/scan_bench.py break $$kind $(SCAN_CHAINS) $(SIM_NETLIST) $(SCAN_DIR)/broken_$$kind.v \
			|| exit 1; \
		if ($(call scan_simulate,$(SCAN_DIR)/broken_$$kind.v,$(SCAN_DIR)/broken_$$kind.log)) > /dev/null; then \
			echo "scan selftest: the $$kind copy passed"; exit 1; fi; \
		grep -q '^SCAN FAIL' $(SCAN_DIR)/broken_$$kind.log \
			|| { echo "scan selftest: the $$kind copy did not reach the bench's verdict"; \
			tail -5 $(SCAN_DIR)/broken_$$kind.log; exit 1; }; \
		echo "scan selftest: the $$kind copy fails: $$(grep -m 1 '^chain [0-9]*: ' $(SCAN_DIR)/broken_$$kind.log)"; \
	done

# Four-state run of the design files $(1) into the log $(2)
XPROP_DIR := $(VERIF)/xprop
XPROP_TB ?= tests/xprop/xprop_tb.sv
xprop_simulate = mkdir -p $(XPROP_DIR) && $(SIMULATE) --top xprop_tb $(XPROP_TB) $(1) \
	$(CELL_MODELS) $(MACRO_MODELS) > $(2) 2>&1; status=$$?; \
	grep 'is unknown\|never ended\|gave 0x\|^XPROP \|samples' $(2) | head -20; \
	test $$status -eq 0 && grep -q '^XPROP PASS' $(2)

xprop-rtl: $(RTL_FILES) $(XPROP_TB)
	@test -n "$(RTL_FILES)" || (echo "xprop: no RTL files, design.json is missing"; exit 1)
	$(call xprop_simulate,$(RTL_FILES),$(XPROP_DIR)/rtl.log)

xprop-netlist: $(SIM_NETLIST) $(XPROP_TB)
	$(call xprop_simulate,$(SIM_NETLIST),$(XPROP_DIR)/netlist.log)

# RTL copies without one reset
XPROP_BREAKS := rtl/dbf_fbw.sv:fbw_valid rtl/dbf_meta.sv:head_valid_q
WITHOUT_RESET = s/(if \(!rst_n\) begin(?:\s*\w+\s*<=[^;]*;)*?)\s*\Q$$ENV{FLOP}\E\s*<=[^;]*;/$$1/ \
	or die "no reset of $$ENV{FLOP}\n"

xprop-selftest: $(RTL_FILES) $(XPROP_TB)
	@test -n "$(RTL_FILES)" || (echo "xprop: no RTL files, design.json is missing"; exit 1)
	@for case in $(XPROP_BREAKS); do \
		file=$${case%%:*}; flop=$${case##*:}; folder=$(XPROP_DIR)/broken_$$flop; \
		rm -rf $$folder && mkdir -p $$folder; \
		FLOP=$$flop perl -0pe '$(WITHOUT_RESET)' $$file > $$folder/$$(basename $$file) || exit 1; \
		files=$$(echo "$(RTL_FILES)" | sed "s|$$file|$$folder/$$(basename $$file)|"); \
		if ($(call xprop_simulate,$$files,$$folder/run.log)) > /dev/null; then \
			echo "xprop selftest: the copy without the reset of $$flop passed"; exit 1; fi; \
		grep -q '^XPROP FAIL' $$folder/run.log \
			|| { echo "xprop selftest: the copy without the reset of $$flop did not reach the bench's verdict"; \
			tail -5 $$folder/run.log; exit 1; }; \
		echo "xprop selftest: the copy without the reset of $$flop fails: $$(grep -m 1 'is unknown' $$folder/run.log)"; \
	done

# Netlist with fbw_valid never reset
NETLIST_WITHOUT_RESET = s/(\\u_fbw\.fbw_valid\S*\s+\([^;]*?\.RESET_B\()[^)]*/$${1}1\x27b1/ or die "no fbw_valid flop\n"

xprop-netlist-selftest: $(SIM_NETLIST) $(XPROP_TB)
	@rm -rf $(XPROP_DIR)/broken_netlist && mkdir -p $(XPROP_DIR)/broken_netlist
	@perl -0pe '$(NETLIST_WITHOUT_RESET)' $(SIM_NETLIST) > $(XPROP_DIR)/broken_netlist/$(DESIGN).v
	@if ($(call xprop_simulate,$(XPROP_DIR)/broken_netlist/$(DESIGN).v,$(XPROP_DIR)/broken_netlist/run.log)) \
		> /dev/null; then echo "xprop selftest: the netlist with fbw_valid never reset passed"; exit 1; fi
	@grep -q '^XPROP FAIL' $(XPROP_DIR)/broken_netlist/run.log \
		|| { echo "xprop selftest: the broken netlist did not reach the bench's verdict"; \
		tail -5 $(XPROP_DIR)/broken_netlist/run.log; exit 1; }
	@echo "xprop selftest: the netlist with fbw_valid never reset fails: $$(grep -m 1 'is unknown' $(XPROP_DIR)/broken_netlist/run.log)"
