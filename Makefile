# Balonne-LLR: one entry point for checks, the flow and sign-off.
# The test command is `make ci`; `make model` and `make signoff` run outside CI.

SHELL := /bin/bash
BUILD ?= build
export BUILD

CONFIG := signoff/balonne_llr.toml

.PHONY: all ci bench mutants early model-test cases-check signoff signoff-release signoff-spares pictures depth-check \
	peer-faults stress bench-regs

all: ci

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/handoff.mk
include flow/docs.mk
LLR_BUILD ?= $(abspath $(BUILD))
include model/murphi/model.mk
include flow/spares.mk

# CI: the function checks, the flow through global placement with its own
# checks, equivalence of the placed netlist, the early sign-off on the placed
# DEF, and the self-tests of the reference model and the cases.
ci: cases-check model-test depth-check bench link-bench bench-regs ci-flow early

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The testbench's peer_faults run alone, with the simulator: far-end faults
# that a peer keeping the rules never makes (protocol models, findings 17
# and 18). The far_end run ends with the same two cases, so sign-off runs
# them with the rest of the bench.
PEER_FAULTS = $(abspath $(BUILD))/peer_faults
BENCH_RUN_FILES = tb/llr_cell_models.sv $(RTL) tb/llr_bench_pkg.sv tb/llr_far_end.sv tb/llr_tb.sv

peer-faults:
	rm -rf $(PEER_FAULTS)
	mkdir -p $(PEER_FAULTS)
	printf '%s\n' $(abspath $(BENCH_RUN_FILES)) > $(PEER_FAULTS)/files.f
	$(call BENCH_RUN,llr_tb,$(PEER_FAULTS)/files.f,+test=peer_faults) > $(PEER_FAULTS)/sim.log 2>&1 || { tail -20 $(PEER_FAULTS)/sim.log; exit 1; }
	grep -m 12 '^BENCH FAIL cycle' $(PEER_FAULTS)/sim.log || true
	grep -E '^(\[[0-9]+\] peer_faults|BENCH PASS|BENCH FAIL [a-z_]+:)' $(PEER_FAULTS)/sim.log
	grep -q '^BENCH PASS' $(PEER_FAULTS)/sim.log

# One testbench run alone, outside sign-off: make bench-run RUN=NAME
# [BENCH_TOP=llr_link_tb] [RUN_ARGS=+trace]. The log is in
# $(BUILD)/runs/TOP_NAME.log, and the target fails unless it ends BENCH PASS.
RUN ?= workload
BENCH_TOP ?= llr_tb
RUN_ARGS ?=
RUN_DIR ?= $(abspath $(BUILD))/runs
RUN_FILES_llr_tb = $(BENCH_RUN_FILES)
RUN_FILES_llr_link_tb = tb/llr_cell_models.sv $(RTL) tb/llr_bench_pkg.sv tb/llr_link_tb.sv

.PHONY: bench-run
bench-run:
	mkdir -p $(RUN_DIR)
	printf '%s\n' $(abspath $(RUN_FILES_$(BENCH_TOP))) > $(RUN_DIR)/$(BENCH_TOP)_$(RUN).f
	$(call BENCH_RUN,$(BENCH_TOP),$(RUN_DIR)/$(BENCH_TOP)_$(RUN).f,+test=$(RUN) $(RUN_ARGS)) \
		> $(RUN_DIR)/$(BENCH_TOP)_$(RUN).log 2>&1 || true
	grep -m 8 '^BENCH FAIL' $(RUN_DIR)/$(BENCH_TOP)_$(RUN).log || true
	grep -q '^BENCH PASS' $(RUN_DIR)/$(BENCH_TOP)_$(RUN).log && ! grep -q '^BENCH FAIL' $(RUN_DIR)/$(BENCH_TOP)_$(RUN).log

# Unit testbench of the register block's settings crossing, RTL only and
# outside sign-off (it reaches into the block). REGS_DEFINES=+define+NAME
# passes a macro, e.g. LLR_REGS_WRITTEN_SOURCE for a block that captures the
# written registers directly, as release 1.3's does. The log is in
# $(BUILD)/regs/llr_ahb_regs_tb.log, and the target fails unless it ends
# BENCH PASS.
REGS_BENCH = $(abspath $(BUILD))/regs
REGS_RTL_DIR ?= rtl
REGS_BENCH_FILES = tb/llr_cell_models.sv $(addprefix $(REGS_RTL_DIR)/,llr_sync.v llr_clock_gate.v llr_ahb_regs.v) \
	tb/llr_ahb_regs_tb.sv
REGS_DEFINES ?=

.PHONY: bench-regs
bench-regs:
	rm -rf $(REGS_BENCH)
	mkdir -p $(REGS_BENCH)
	printf '%s\n' $(REGS_DEFINES) $(abspath $(REGS_BENCH_FILES)) > $(REGS_BENCH)/files.f
	$(call BENCH_RUN,llr_ahb_regs_tb,$(REGS_BENCH)/files.f,) > $(REGS_BENCH)/llr_ahb_regs_tb.log 2>&1 || true
	grep -m 8 '^BENCH FAIL' $(REGS_BENCH)/llr_ahb_regs_tb.log || true
	grep '^run regs' $(REGS_BENCH)/llr_ahb_regs_tb.log || true
	grep -q '^BENCH PASS' $(REGS_BENCH)/llr_ahb_regs_tb.log && ! grep -q '^BENCH FAIL' $(REGS_BENCH)/llr_ahb_regs_tb.log

# The link testbench's runs alone, with the simulator. Sign-off counts them
# for coverage and mutants but does not judge them, so CI does.
LINK_RUNS = impair resets second_nak short_timer handshake_ack restart_replay double_reset announce_lost same_base_stale \
	reset_thrice both_resets

.PHONY: link-bench
link-bench:
	failed=0; \
	for run in $(LINK_RUNS); do \
		$(MAKE) --no-print-directory bench-run BENCH_TOP=llr_link_tb RUN=$$run > /dev/null 2>&1 || \
			{ echo "link-bench: $$run failed"; failed=$$((failed + 1)); }; \
		grep -h '^run ' $(RUN_DIR)/llr_link_tb_$$run.log | head -4; \
	done; \
	echo "link-bench: $$failed of $(words $(LINK_RUNS)) runs failed"; \
	test $$failed -eq 0

# Testbench runs on an older release's RTL, each of which must fail there. It
# counts the runs that pass in the shell variable passed and prints the first
# failure lines of each, cut to a width when one is given.
# $(call mend_runs,FOLDER,TOP,RUNS,RUN_ARGS,RELEASE,FAIL_LINES,WIDTH)
mend_runs = for run in $(3); do \
		$(MAKE) --no-print-directory bench-run BENCH_TOP=$(2) RUN=$$run RTL="$(addprefix $(1)/,$(RTL))" RUN_DIR=$(1) \
			RUN_ARGS="$(4)" > /dev/null 2>&1 && { echo "$$run: BENCH PASS on release $(5)"; passed=$$((passed + 1)); }; \
		grep -m $(6) -h '^BENCH FAIL' $(1)/$(2)_$$run.log | cut -c 1-$(7) | sed "s/^/$$run: /"; \
	done;

# An older release's RTL from the repository's history, and the runs of both
# testbenches on it, each of which must fail there.
# $(call before_mends,FOLDER,COMMIT,RUNS,LINK_RUNS,RELEASE,LABEL)
before_mends = { rm -rf $(1) && mkdir -p $(1) && git archive $(2) rtl | tar -x -C $(1); } || exit 1; \
	passed=0; \
	$(call mend_runs,$(1),llr_tb,$(3),+keep_going,$(5),10,200) \
	$(call mend_runs,$(1),llr_link_tb,$(4),+keep_going,$(5),10,200) \
	echo "$(6): $$passed of $(words $(3) $(4)) runs passed on release $(5)"; \
	test $$passed -eq 0

# The runs of release 1.4's mends on release 1.3's RTL, outside sign-off
# and CI: each must fail there, which shows what the mends fixed. Release
# 1.3's RTL is rtl/ at commit 9d91a69, so this needs the repository's history.
BEFORE_13_COMMIT = 9d91a69
BEFORE_13 = $(abspath $(BUILD))/before_mends_1_3
MEND_13_RUNS = reset_enable restart_rebuild nak_in_flight peer_restarting enables_off control_first
MEND_13_LINK_RUNS = short_timer handshake_ack restart_replay

.PHONY: before-mends-1.3
before-mends-1.3:
	rm -rf $(BEFORE_13)
	mkdir -p $(BEFORE_13)
	git archive $(BEFORE_13_COMMIT) rtl | tar -x -C $(BEFORE_13)
	passed=0; \
	$(call mend_runs,$(BEFORE_13),llr_tb,$(MEND_13_RUNS),,1.3,1,) \
	$(call mend_runs,$(BEFORE_13),llr_link_tb,$(MEND_13_LINK_RUNS),,1.3,1,) \
	$(MAKE) --no-print-directory bench-regs REGS_RTL_DIR=$(BEFORE_13)/rtl REGS_BENCH=$(BEFORE_13)/regs \
		REGS_DEFINES=+define+LLR_REGS_WRITTEN_SOURCE > /dev/null 2>&1 && { echo "bench-regs: BENCH PASS on release 1.3"; passed=$$((passed + 1)); }; \
	grep -m 1 -h '^BENCH FAIL' $(BEFORE_13)/regs/llr_ahb_regs_tb.log | sed "s/^/bench-regs: /"; \
	echo "before-mends-1.3: $$passed of $(words $(MEND_13_RUNS) $(MEND_13_LINK_RUNS) x) runs passed on release 1.3"; \
	test $$passed -eq 0

# The runs of the mends that followed release 1.4, on release 1.4's RTL
# (rtl/ at commit bb703cb), outside sign-off and CI: each must fail there. The
# runs go on past the first failure, so that the case's own check shows beside
# the checks that every run makes.
BEFORE_14_COMMIT = bb703cb
BEFORE_14 = $(abspath $(BUILD))/before_mends_1_4
MEND_14_RUNS = timer_ack control_second control_hold
MEND_14_LINK_RUNS = double_reset

.PHONY: before-mends-1.4
before-mends-1.4:
	rm -rf $(BEFORE_14)
	mkdir -p $(BEFORE_14)
	git archive $(BEFORE_14_COMMIT) rtl | tar -x -C $(BEFORE_14)
	passed=0; \
	$(call mend_runs,$(BEFORE_14),llr_tb,$(MEND_14_RUNS),+keep_going,1.4,4,200) \
	$(call mend_runs,$(BEFORE_14),llr_link_tb,$(MEND_14_LINK_RUNS),+keep_going,1.4,4,200) \
	echo "before-mends: $$passed of $(words $(MEND_14_RUNS) $(MEND_14_LINK_RUNS)) runs passed on release 1.4"; \
	test $$passed -eq 0

# The runs of the mends that followed release 1.5, on release 1.5's RTL
# (rtl/ at commit e58214a), outside sign-off and CI: each must fail there.
BEFORE_15_COMMIT = e58214a
BEFORE_15 = $(abspath $(BUILD))/before_mends_1_5
MEND_15_RUNS = reset_twice
MEND_15_LINK_RUNS = announce_lost same_base_stale

.PHONY: before-mends-1.5
before-mends-1.5:
	$(call before_mends,$(BEFORE_15),$(BEFORE_15_COMMIT),$(MEND_15_RUNS),$(MEND_15_LINK_RUNS),1.5,before-mends-1.5)

# The runs of the mends that followed release 1.6, on release 1.6's RTL
# (rtl/ at commit a6e4805), outside sign-off and CI: each must fail there.
BEFORE_16_COMMIT = a6e4805
BEFORE_16 = $(abspath $(BUILD))/before_mends_1_6
MEND_16_RUNS = reset_thrice both_resets
MEND_16_LINK_RUNS = reset_thrice both_resets

.PHONY: before-mends
before-mends:
	$(call before_mends,$(BEFORE_16),$(BEFORE_16_COMMIT),$(MEND_16_RUNS),$(MEND_16_LINK_RUNS),1.6,before-mends)

# The testbench's stress run, outside sign-off: random line faults against a
# far end that keeps the rules, STRESS_SEEDS seeds at one beat a cycle and as
# many at the line rate. Each run must end BENCH PASS.
STRESS = $(abspath $(BUILD))/stress
STRESS_SEEDS ?= 100

stress:
	rm -rf $(STRESS)
	mkdir -p $(STRESS)
	printf '%s\n' $(abspath $(BENCH_RUN_FILES)) > $(STRESS)/files.f
	failed=0; \
	for rate in 0 1; do \
		for seed in $$(seq 1 $(STRESS_SEEDS)); do \
			log=$(STRESS)/rate$${rate}_seed$$seed.log; \
			$(call BENCH_RUN,llr_tb,$(STRESS)/files.f,+test=stress +stress_seed=$$seed +stress_rate=$$rate) > $$log 2>&1; \
			if ! grep -q '^BENCH PASS' $$log || grep -q '^BENCH FAIL' $$log; then \
				echo "stress rate $$rate seed $$seed: $$(grep -m 1 '^BENCH FAIL' $$log)"; failed=$$((failed + 1)); \
			fi; \
		done; \
	done; \
	echo "stress: $$failed of $$((2 * $(STRESS_SEEDS))) runs failed"; \
	test $$failed -eq 0

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def

model-test:
	cd model && python3 -m unittest -q test_model

cases-check:
	python3 tests/cases/gen_cases.py --check

# Pictures for the documents: the placed block halved from the flow's own,
# and the routed block with its spare cells, overview, wiring and spare
# map, for the README
pictures: $(BUILD)/place.png $(SPARES_DIR)/overview.png $(SPARES_DIR)/final.png $(SPARES_DIR)/spares_map.png
	convert $(BUILD)/place.png -resize 50% -colors 64 doc/pictures/placed.png
	cp $(SPARES_DIR)/overview.png doc/pictures/overview.png
	cp $(SPARES_DIR)/final.png doc/pictures/routed.png
	cp $(SPARES_DIR)/spares_map.png doc/pictures/spares.png

# Only depths 2 and 3 elaborate; 4 must be refused.
depth-check:
	mkdir -p $(BUILD)
	for depth in 2 3; do \
		verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module balonne_llr -GINTERLEAVE_DEPTH=$$depth \
			tests/cases/kit_stubs.v rtl/*.v || exit 1; \
	done
	if verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module balonne_llr -GINTERLEAVE_DEPTH=4 \
		tests/cases/kit_stubs.v rtl/*.v > $(BUILD)/depth4.log 2>&1; then \
		echo "INTERLEAVE_DEPTH=4 elaborated"; exit 1; \
	fi
	grep -q llr_unsupported_interleave_depth $(BUILD)/depth4.log

# Sign-off: the flow's layout with its sign-off and own checks, and the
# spare cells on that layout, which is the layout handed off, with its own.
# Both layouts are built first, and the levels then run SIGNOFF_LEVELS at a
# time, each in its own folder and with its log in $(SIGNOFF_LOGS). A
# failing one fails the target. SIGNOFF_JOBS bounds the cores of each run:
# one run at 4 reached 24 GB, and one at 6 outgrew 47 GB, so two side by
# side stay at 3. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_LEVELS ?= 2
SIGNOFF_JOBS ?= 3
SIGNOFF_ARGS ?=
SIGNOFF_LOGS = $(BUILD)/signoff/logs

signoff: $(BUILD)/final.gds $(BUILD)/final.png $(SPARES_DIR)/final.gds $(SPARES_DIR)/final.png
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_LEVELS) signoff-levels || status=1; \
	for level in release spares; do \
		grep -E '^(SIGNOFF |[a-z ]+check[a-z ]*: |scan shift: |equivalence.*: )' $(SIGNOFF_LOGS)/$$level.log | \
			sed "s/^/$$level: /"; \
	done; \
	exit $$status

.PHONY: signoff-levels
signoff-levels: $(addprefix $(SIGNOFF_LOGS)/,release.done spares.done)

$(SIGNOFF_LOGS)/%.done: FORCE
	rm -f $@
	$(MAKE) signoff-$* > $(SIGNOFF_LOGS)/$*.log 2>&1 && touch $@

signoff-release: $(BUILD)/final.gds $(BUILD)/final.png
	status=0; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(BUILD)/signoff/balonne_llr $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# The hand-off views are timed on sign-off's own parasitics, and the whole
# run compares the committed views with the built ones, so a first run
# extracts the parasitics alone and the views are built before the whole run.
signoff-spares: $(BUILD)/synth.v $(SPARES_DIR)/final.gds $(SPARES_DIR)/final.png
	status=0; \
	signoff run $(SPARES_CONFIG) --only parasitics -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SPARES_SIGNOFF) \
		> $(SPARES_DIR)/signoff_parasitics.log 2>&1 && $(MAKE) handoff || status=1; \
	signoff run $(SPARES_CONFIG) -j $(SIGNOFF_JOBS) -D build=$(BUILD) --out $(SPARES_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k spares-checks || status=1; \
	exit $$status
