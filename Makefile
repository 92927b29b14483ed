BUILD  ?= build
PYTHON ?= python3
TOP    := camelback_pos_top

RTL    := rtl/pos_pkg.sv $(filter-out rtl/pos_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODELS := $(sort $(wildcard sim/ecp5/*.v))
LPF    := constraints/camelback_pos.lpf
ECP5_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

export TMPDIR := /tmp

.PHONY: ci lint test synth depth pack pnr model long coverage netlist mutants clean

ci: lint test synth pack

# CI also runs the netlist smoke test, which synthesizes through make synth
ci: export POS_NETLIST := 1

lint:
	verilator --lint-only --timing --timescale 1ps/1ps -Wno-MULTITOP -Wno-SYMRSVDWORD --top-module $(TOP) $(MODELS) $(RTL)

# the top-level scenarios run on one pytest worker, with six simulations side by side
TB_PARALLEL ?= 6

test:
	POS_TB_PARALLEL=$(TB_PARALLEL) $(PYTHON) -m pytest -q -p no:cacheprovider -n 6 --dist loadfile tests

synth: $(BUILD)/full/$(TOP).json

$(BUILD)/full/$(TOP).json: $(RTL)
	mkdir -p $(BUILD)/full
	yosys -q -l $(BUILD)/full/synth.log -p "read_slang --empty-blackboxes $(ECP5_BB) $(RTL); hierarchy -top $(TOP); synth_ecp5 -top $(TOP) -nowidelut -json $@; tee -o $(BUILD)/full/stat.txt stat"

# logic depth per clock and unit, a report only
depth: $(BUILD)/full/$(TOP).json
	$(PYTHON) tools/netlist_depth.py $< --paths 6 --list 8 > $(BUILD)/full/depth.txt
	grep -E '^clock|^  [a-z_(]' $(BUILD)/full/depth.txt | head -60

pack: $(BUILD)/full/$(TOP).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(LPF) --json $< --pack-only -l $(BUILD)/full/pack.log -q

# seeds side by side, one core each; the committed seed is the first
# MODE=figures keeps the reports of a design that misses a clock
SEEDS ?= 1 2 3 4
MODE  ?= signoff

pnr: $(BUILD)/full/$(TOP).json
	status=0; pids=; \
	for seed in $(SEEDS); do flow/full.sh $(BUILD)/full $$seed $(MODE) > $(BUILD)/full/seed$$seed.out 2>&1 & pids="$$pids $$!"; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(SEEDS); do echo "== seed $$seed"; cat $(BUILD)/full/seed$$seed/summary.txt || status=1; done; \
	exit $$status

model:
	flow/murphi.sh $(BUILD)/model_check

# full-length top-level runs, two simulations side by side
long:
	POS_LONG=1 POS_TB_PARALLEL=2 POS_TB_JOBS=2 $(PYTHON) -m pytest -q -p no:cacheprovider -rxX tests/test_top.py -k long

# line coverage of rtl/ by the CI scenarios of the top-level testbench, merged over every scenario
COVERAGE_JOBS ?= 2

coverage:
	rm -f $(BUILD)/tb_top_coverage/*/coverage.dat
	status=0; \
	POS_COVERAGE=1 POS_TB_PARALLEL=$(COVERAGE_JOBS) POS_TB_JOBS=$(COVERAGE_JOBS) $(PYTHON) -m pytest -q -p no:cacheprovider -rxX tests/test_top.py -k test_scenario || status=1; \
	$(PYTHON) tools/coverage_report.py $(BUILD)/tb_top_coverage/*/coverage.dat --rtl rtl --out $(BUILD)/coverage || status=1; \
	exit $$status

# short top-level scenario on the synthesized netlist
netlist:
	POS_NETLIST=1 $(PYTHON) -m pytest -q -p no:cacheprovider -rsxX tests/test_netlist.py

# every planted fault, those that CI runs included, in build/mutants (the CI rows work in build/mutants_ci)
MUTANT_JOBS ?= 2

mutants:
	$(PYTHON) tools/mutate.py run --jobs $(MUTANT_JOBS)

clean:
	rm -rf $(BUILD)/full
