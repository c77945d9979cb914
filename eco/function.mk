# The ECO's function: patched copies of the RTL, the testbench and the reset
# check, the design description that its sign-off reads, and its function
# checks. The patches in eco/ apply to copies in the build folder, so rtl/,
# tb/ and flow/ stay as release 1.1 has them.

ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_CONFIG := signoff/balonne_llr_eco.toml
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch eco/checks.patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SIGNOFF = $(BUILD)/signoff/balonne_llr-eco

.PHONY: eco-source eco-bench eco-peer-faults eco-stress eco-reset-enable eco-checks eco-check-reset-x eco-on-release

eco-source: $(ECO_DIR)/design.json

# A copy is made afresh whenever a patch or a patched file changes.
$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL) $(wildcard tb/*) flow/check_reset_x.py flow/check_reset_x.sv \
		flow/check_scan_shift.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/flow
	cp -r rtl tb $(ECO_SRC)/
	cp flow/check_reset_x.py flow/check_reset_x.sv flow/check_scan_shift.py $(ECO_SRC)/flow/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --batch --forward -d $(ECO_SRC) -i $(abspath $$patch) > $(ECO_SRC)/$$(basename $$patch).log || \
			{ cat $(ECO_SRC)/$$(basename $$patch).log; exit 1; }; \
	done
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched

$(ECO_DIR)/design.json: $(ECO_SRC)/patched design.json eco/design_json.py
	python3 eco/design_json.py --design design.json --source $(ECO_SRC) --out $@

# Lock, design, bench, coverage and mutants on the patched copies
eco-bench: $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -D build=$(BUILD) --out $(BUILD)/signoff/eco-function

ECO_TB = $(addprefix $(ECO_SRC)/,tb/llr_bench_pkg.sv tb/llr_far_end.sv tb/llr_tb.sv)
ECO_BENCH_FILES = tb/llr_cell_models.sv $(ECO_RTL) $(ECO_TB)

eco-peer-faults: $(ECO_DIR)/design.json
	$(MAKE) peer-faults PEER_FAULTS=$(abspath $(ECO_DIR))/peer_faults BENCH_RUN_FILES="$(ECO_BENCH_FILES)"

eco-stress: $(ECO_DIR)/design.json
	$(MAKE) stress STRESS=$(abspath $(ECO_DIR))/stress BENCH_RUN_FILES="$(ECO_BENCH_FILES)"

# The testbench's reset_enable run on the patched copies, outside sign-off. It
# fails on this RTL, which clears the enable synchronizer in a port reset (a
# known miss), and must end BENCH PASS once that is fixed.
ECO_RESET_ENABLE = $(abspath $(ECO_DIR))/reset_enable

eco-reset-enable: $(ECO_DIR)/design.json
	rm -rf $(ECO_RESET_ENABLE)
	mkdir -p $(ECO_RESET_ENABLE)
	printf '%s\n' $(abspath $(ECO_BENCH_FILES)) > $(ECO_RESET_ENABLE)/files.f
	$(call BENCH_RUN,llr_tb,$(ECO_RESET_ENABLE)/files.f,+test=reset_enable) > $(ECO_RESET_ENABLE)/sim.log 2>&1 || \
		{ tail -20 $(ECO_RESET_ENABLE)/sim.log; exit 1; }
	grep -E '^(\[[0-9]+\] port|BENCH )' $(ECO_RESET_ENABLE)/sim.log || true
	grep -q '^BENCH PASS' $(ECO_RESET_ENABLE)/sim.log && ! grep -q '^BENCH FAIL' $(ECO_RESET_ENABLE)/sim.log

# The project's own checks on the ECO's layout and patched RTL
# The release's reset check, run with the patched check on the patched RTL
eco-check-reset-x: $(ECO_DIR)/design.json
	$(MAKE) check-reset-x RESET_DESIGN=$(ECO_DIR)/design.json RESET_CHECK_DIR=$(ECO_SRC)/flow CHECKS=$(CHECKS)/eco

eco-checks:
	status=0; \
	$(MAKE) check-scan CHECK_NETLIST=$(ECO_DIR)/final.v CHECKS=$(CHECKS)/eco || status=1; \
	$(MAKE) eco-check-reset-x || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) check-clock CHECK_DB=$(ECO_DIR)/final.odb CHECK_PARASITICS=$(ECO_SIGNOFF)/parasitics CHECKS=$(CHECKS)/eco || status=1; \
	$(MAKE) check-cells CHECK_DB=$(ECO_DIR)/final.odb CHECKS=$(CHECKS)/eco || status=1; \
	exit $$status

# The ECO's testbench on release 1.1's RTL, outside sign-off: the runs that
# hold the ECO's cases must fail there, which shows what the ECO fixed.
ECO_ON_RELEASE = $(abspath $(ECO_DIR))/on_release
ECO_RELEASE_RUNS = far_end port_reset peer_faults

eco-on-release: $(ECO_DIR)/design.json
	rm -rf $(ECO_ON_RELEASE)
	mkdir -p $(ECO_ON_RELEASE)
	printf '%s\n' $(abspath tb/llr_cell_models.sv $(RTL) $(ECO_TB)) > $(ECO_ON_RELEASE)/files.f
	passed=0; \
	for run in $(ECO_RELEASE_RUNS); do \
		$(call BENCH_RUN,llr_tb,$(ECO_ON_RELEASE)/files.f,+test=$$run) > $(ECO_ON_RELEASE)/$$run.log 2>&1; \
		grep -m 4 '^BENCH FAIL' $(ECO_ON_RELEASE)/$$run.log | sed "s/^/$$run: /"; \
		if grep -q '^BENCH PASS' $(ECO_ON_RELEASE)/$$run.log; then echo "$$run: BENCH PASS"; passed=$$((passed + 1)); fi; \
	done; \
	test $$passed -eq 0
