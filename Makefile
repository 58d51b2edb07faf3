PYTHON ?= /usr/bin/python3
BUILD := build
RTL := $(sort $(wildcard rtl/*/*.v))
PRIMITIVES := tb/top/sim_primitives.v

SEED ?= 6
OTHER_SEEDS ?= 2 5 4
PLACER ?= static
FLOORPLAN ?=

.PHONY: ci lint model test model-test flow-test unit tb-short mutants synth pins-check pack-check pnr pack full ooc clean golden flash

ci: lint model-test flow-test tb-short unit mutants pack-check
	@echo "ci: every stage passed; known failures are listed in tests/known_failures.txt" 

# LINT
# The top and then every module alone, so a module that is not yet
# instantiated is linted too.
lint:
	@mkdir -p $(BUILD)/lint
	@test -f $(PRIMITIVES) || { echo "lint: $(PRIMITIVES) missing" >&2; exit 1; }
	verilator --lint-only -Wall --timescale 1ps/1ps flow/lint.vlt -v $(PRIMITIVES) --top-module rtt_top $(RTL)
	@failed=0; for file in $(RTL); do \
		module=$$(basename $$file .v); \
		verilator --lint-only -Wall --timescale 1ps/1ps flow/lint.vlt -v $(PRIMITIVES) \
			--top-module $$module $(RTL) > $(BUILD)/lint/$$module.log 2>&1 \
			|| { echo "lint: $$module"; grep '%' $(BUILD)/lint/$$module.log | head -5; failed=1; }; \
	done; test $$failed -eq 0
	$(PYTHON) flow/pins.py --write $(BUILD)/lint/rtt_top.lpf
	cmp $(BUILD)/lint/rtt_top.lpf constraints/rtt_top.lpf
	$(PYTHON) flow/release_check.py --lpf constraints/rtt_top.lpf --recorded flow/release.sha256 $(RTL)

# MODELS AND TESTS
model:
	$(MAKE) -C formal

model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# The report and place and route scripts on the logs in tests/cases
flow-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider flow/tests

# The reset benches also run their bad runs, planted faults and the
# restart netlist check
unit:
	flow/unit_tests.sh
	sh tb/unit/resets/run.sh

TB_SHORT ?= smoke

tb-short:
	$(MAKE) tb-all TB_CASES="$(TB_SHORT)"

test: model-test unit tb-short

-include tb/tb.mk

# PLANTED FAULTS
# Each live row of tests/mutation/table.tsv is applied to a copy of the
# tree, and the check of its kind must fail on it. An RTL copy runs the unit
# benches of its module. The unchanged tree passed the same checks in lint
# and unit, which ci runs first.
mutants:
	$(PYTHON) tests/mutation/mutate.py run --workdir $(BUILD)/mutants \
		--rtl-check "bash flow/unit_tests.sh {tests}" \
		--constraint-check "$(PYTHON) flow/pins.py --write build/check.lpf && cmp build/check.lpf constraints/rtt_top.lpf"

# CONTENT STAMPS
# A fresh checkout gives every file a new date, so each stage depends on a
# stamp that changes only when the content of its inputs does.
# The four seeds of full make their stamps at the same time, so each shell
# writes its own temporary file and the rename is atomic.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(BUILD)/stamps
	@sha256sum $(STAMP_INPUTS_$*) > $@.$$$$ && { cmp -s $@.$$$$ $@ && rm -f $@.$$$$ || mv $@.$$$$ $@; }

STAMP_INPUTS_synth = $(RTL) flow/synth.tcl
STAMP_INPUTS_pnr = constraints/rtt_top.lpf flow/pnr.sh flow/floorplan.py

.PHONY: FORCE
FORCE:

# SYNTHESIS
$(BUILD)/synth/rtt_top.json: $(BUILD)/stamps/synth.sha
	@mkdir -p $(BUILD)/synth
	RTL_SOURCES="$(RTL)" SYNTH_JSON=$@ yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl

synth: $(BUILD)/synth/rtt_top.json
	$(PYTHON) flow/report.py --yosys $(BUILD)/synth/yosys.log

pins-check: $(BUILD)/synth/rtt_top.json
	$(PYTHON) flow/pins.py --check constraints/rtt_top.lpf --netlist $<

# PACK CHECK
# nextpnr's packer maps the netlist onto the device's cells and I/O
# registers without placing it. A routed run takes about two hours, so ci
# stops here and the bitstream comes from pack or full.
pack-check: pins-check
	@mkdir -p $(BUILD)/packcheck
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/rtt_top.lpf \
		--json $(BUILD)/synth/rtt_top.json --pack-only -q -l $(BUILD)/packcheck/nextpnr.log
	$(PYTHON) flow/report.py --yosys $(BUILD)/synth/yosys.log

# PLACE AND ROUTE
$(BUILD)/pnr/seed%/rtt_top.config: $(BUILD)/synth/rtt_top.json $(BUILD)/stamps/pnr.sha
	FLOORPLAN=$(FLOORPLAN) flow/pnr.sh $< $* $(PLACER) $(BUILD)/pnr/seed$*

pnr: pins-check $(BUILD)/pnr/seed$(SEED)/rtt_top.config
	$(PYTHON) flow/report.py --nextpnr $(BUILD)/pnr/seed$(SEED)/nextpnr.log

$(BUILD)/rtt_top.bit: $(BUILD)/pnr/seed$(SEED)/rtt_top.config
	ecppack --compress $< $@

pack: pnr $(BUILD)/rtt_top.bit

# FULL RUN
# Four seeds side by side, each reported whether it routed or not. A seed
# closes when every clock meets its target, no path violates hold and every
# crossing is within its bound. The committed seed and at least one other
# must close.
FULL_SEEDS = $(SEED) $(OTHER_SEEDS)

full: pins-check
	@test $$(printf '%s\n' $(FULL_SEEDS) | sort -u | wc -l) -eq 4 || { echo "full: needs four different seeds, has $(FULL_SEEDS)" >&2; exit 1; }
	@mkdir -p $(BUILD)/full
	@rm -f $(BUILD)/full/*
	-printf '%s\n' $(FULL_SEEDS) | xargs -P 4 -I{} $(MAKE) --no-print-directory $(BUILD)/pnr/seed{}/rtt_top.config
	$(PYTHON) flow/report.py --yosys $(BUILD)/synth/yosys.log > $(BUILD)/full/synthesis.md
	@touch $(BUILD)/full/closed
	@for seed in $(FULL_SEEDS); do \
		pnr=$(BUILD)/pnr/seed$$seed; \
		printf '## Seed %s\n\n' $$seed; \
		timing=0; $(PYTHON) flow/report.py --nextpnr $$pnr/nextpnr.log --require-pass \
			--json $(BUILD)/full/seed$$seed.json 2>&1 || timing=$$?; \
		echo; \
		crossing=0; $(PYTHON) flow/crossings.py $$pnr/report.json --netlist $$pnr/routed.json 2>&1 || crossing=$$?; \
		echo; \
		if [ $$timing -eq 0 ] && [ $$crossing -eq 0 ]; then echo $$seed >> $(BUILD)/full/closed; \
		else echo "seed $$seed does not close: report exit $$timing, crossings exit $$crossing"; fi; \
		echo; \
	done > $(BUILD)/full/seeds.md; cat $(BUILD)/full/seeds.md
	$(PYTHON) flow/picture.py $(BUILD)/pnr/seed$(SEED)/routed.json $(BUILD)/full/placement.png
	$(PYTHON) flow/placement_table.py $(BUILD)/pnr/seed$(SEED)/routed.json > $(BUILD)/full/placement.md
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/rtt_top.config $(BUILD)/rtt_top.bit
	@io=0; $(PYTHON) flow/io_timing.py --routed $(BUILD)/pnr/seed$(SEED)/routed.json \
		--sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf > $(BUILD)/full/io_timing.txt 2>&1 || io=$$?; \
		cat $(BUILD)/full/io_timing.txt; \
		test $$io -eq 0 || { echo "full: the I/O timing check failed with exit $$io" >&2; exit 1; }
	@grep -qx '$(SEED)' $(BUILD)/full/closed || { echo "full: committed seed $(SEED) does not close" >&2; exit 1; }
	@grep -vx '$(SEED)' $(BUILD)/full/closed | grep -q . || { echo "full: no other seed closes" >&2; exit 1; }
	@echo "full: seeds that close: $$(tr '\n' ' ' < $(BUILD)/full/closed)"

# I/O TIMING
# Every interface budget recomputed from the routed delays of the committed
# seed. The I/O probe holds the pin cells alone, routes in a minute and
# serves as the check's own test in flow-test.
.PHONY: io-timing io-probe unit-size
io-timing: $(BUILD)/pnr/seed$(SEED)/rtt_top.config
	@io=0; $(PYTHON) flow/io_timing.py --routed $(BUILD)/pnr/seed$(SEED)/routed.json \
		--sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf > $(BUILD)/pnr/seed$(SEED)/io_timing.txt 2>&1 || io=$$?; \
		cat $(BUILD)/pnr/seed$(SEED)/io_timing.txt; \
		test $$io -eq 0 || { echo "io-timing: the I/O timing check failed with exit $$io" >&2; exit 1; }

io-probe:
	flow/io_probe.sh $(SEED)

# OUT OF CONTEXT
# Each line of flow/ooc.txt is one unit, timed a third above its clock
ooc:
	@mkdir -p $(BUILD)/ooc
	@rm -f $(BUILD)/ooc/*.txt
	@grep -v '^#' flow/ooc.txt | grep . | xargs -P 8 -L 1 sh -c 'flow/ooc.sh "$$0" "$$@" > $(BUILD)/ooc/$$0.txt 2>&1; echo "$$0 exit $$?"'
	@for file in $(BUILD)/ooc/*.txt; do echo "== $$file"; grep -E '^\| [a-z]' $$file | grep -v '|---' || true; done
	@! grep -l -E 'FAIL|ooc:|report:' $(BUILD)/ooc/*.txt

# GOLDEN IMAGE
# Release 1.0 rebuilt from its commit by its own flow, about 50 minutes,
# and compared with the SHA-256 recorded at the release
golden:
	flow/golden.sh $(BUILD)/golden

# LUT4 equivalents by unit against release 1.0, whose netlist make golden
# leaves in its own folder. The port units and engines may grow by a tenth
# of release 1.0's 46,329.
unit-size: $(BUILD)/synth/rtt_top.json
	@test -f $(BUILD)/golden/src/build/synth/rtt_top.json || { echo "unit-size: run make golden first" >&2; exit 1; }
	$(PYTHON) flow/unit_size.py $(BUILD)/golden/src/build/synth/rtt_top.json $(BUILD)/synth/rtt_top.json --limit 4633

# FLASH IMAGE
# The upgrade from make pack at address 0, the golden image from make golden
# and the dual-boot jump, placed byte by byte. The jump command's bytes are
# not in the repository (doc/flash.rst), so FLASH_JUMP must name a template.
FLASH_JUMP ?=

flash:
	@test -n "$(FLASH_JUMP)" || { echo "flash: FLASH_JUMP names no jump command template, see doc/flash.rst" >&2; exit 1; }
	@test -f $(BUILD)/rtt_top.bit || { echo "flash: $(BUILD)/rtt_top.bit missing, run make pack" >&2; exit 1; }
	@test -f $(BUILD)/golden/golden.bit || { echo "flash: $(BUILD)/golden/golden.bit missing, run make golden" >&2; exit 1; }
	$(PYTHON) flow/flash_image.py build $(BUILD)/flash.bin --upgrade $(BUILD)/rtt_top.bit \
		--golden $(BUILD)/golden/golden.bit --recorded flow/release.sha256 --jump-template $(FLASH_JUMP)
	$(PYTHON) flow/flash_image.py check $(BUILD)/flash.bin --upgrade $(BUILD)/rtt_top.bit \
		--golden $(BUILD)/golden/golden.bit --recorded flow/release.sha256 --jump-template $(FLASH_JUMP)

clean:
	rm -rf $(BUILD)/*
