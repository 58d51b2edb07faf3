# TOP-LEVEL TESTBENCH

TB_BUILD ?= build/tb
TB_JOBS ?= 6

TB_CASES ?= smoke min_frames_line_rate ping_pong zero_window_cover mid_stream slot_reuse \
	dropped_retransmission loss_other_engine full_engine long_stall ack_before_data relocation_full \
	upload_reservation reordered_ack fcs_errors_runts link_loss_rejoin bad_frames \
	domain_resets export_stall \
	reset_sys reset_eng reset_mgmt_rx reset_rx0 reset_rx1 reset_rx2 reset_rx3 \
	reset_rx4 reset_rx5 reset_rx6 reset_rx7 fifo_reset_one_side reset_eng_write_phase \
	time_base_restart pll_unlock_write_phase counts_across_flush port_offset_drift \
	forward_n2_recreate back_to_back_create probe_end_next_frame same_fp_retry \
	same_fp_status_leak same_fp_export export_waiting_packet export_recreate export_pending mdio_access \
	register_commands snapshot_under_traffic overload_account register_eng_reset \
	ack_behind_head_in_flight export_during_traffic marks_during_export \
	sack_partial_ack sack_partial_ack_nosack sack_timeout_above sack_timeout_above_nosack \
	sack_reorder sack_reorder_nosack dsack_spurious dsack_spurious_nosack \
	sack_bidirectional sack_bidirectional_nosack sack_pure_ack_flags sack_pure_ack_flags_nosack \
	sack_register_map sack_register_map_nosack export_interleaved_arrival one_port_consecutive_frames \
	same_fp_marks_full forced_export_during_sweep scan_lag \
	trace_take_meets_store port_force_frame_end port_force_flush_records eng_reset_flush_records \
	sys_reset_command_response engine_registers_power_on link_change_meets_eng_reset

TB_COVERAGE_CASES ?= $(TB_CASES)

.PHONY: tb tb-all tb-coverage tb-xcheck tb-cases tb-netlist

tb:
	@test -n "$(CASE)" || { echo "usage: make tb CASE=<name>" >&2; exit 2; }
	@TB_BUILD=$(TB_BUILD) sh tb/run_case.sh $(CASE)

# Cases run side by side. A case listed in tests/known_failures.txt that
# fails is reported as a known failure, and one that passes fails the run
# so the list is kept current.
KNOWN_FAILURES := tests/known_failures.txt

tb-all:
	@mkdir -p $(TB_BUILD)
	@rm -f $(TB_BUILD)/all.results
	@test -f $(KNOWN_FAILURES) || { echo "tb-all: $(KNOWN_FAILURES) missing" >&2; exit 1; }
	@for name in $(TB_CASES); do echo $$name; done | \
		xargs -P $(TB_JOBS) -I{} env TB_BUILD=$(TB_BUILD) sh -c 'known=$$(grep -c "^{} " $(KNOWN_FAILURES)); \
			if sh tb/run_case.sh {} > $(TB_BUILD)/{}.run 2>&1; \
			then if [ $$known -gt 0 ]; then echo "UNEXPECTED PASS {}"; else echo "PASS {}"; fi; \
			else if [ $$known -gt 0 ]; then echo "KNOWN FAIL {}"; else echo "FAIL {}"; fi; fi' | tee $(TB_BUILD)/all.results
	@missing=0; for name in $(TB_CASES); do \
		grep -q -E "^(PASS|FAIL|UNEXPECTED PASS|KNOWN FAIL) $$name\$$" $(TB_BUILD)/all.results || { echo "tb: $$name did not run" >&2; missing=1; }; \
	done; test $$missing -eq 0
	@passed=$$(grep -c '^PASS' $(TB_BUILD)/all.results); \
		failed=$$(grep -c -E '^(FAIL|UNEXPECTED PASS)' $(TB_BUILD)/all.results); \
		known=$$(grep -c '^KNOWN FAIL' $(TB_BUILD)/all.results); \
		echo "tb: $$passed passed, $$failed failed"; \
		echo "tb: $$known known failures, listed in $(KNOWN_FAILURES)"; test $$failed -eq 0

tb-coverage:
	@mkdir -p $(TB_BUILD)
	@rm -f $(TB_BUILD)/*.cov.dat
	@for name in $(TB_COVERAGE_CASES); do echo $$name; done | \
		xargs -P $(TB_JOBS) -I{} env TB_BUILD=$(TB_BUILD) sh -c 'sh tb/run_case.sh {} coverage > $(TB_BUILD)/{}.covrun 2>&1; true'
	python3 tb/coverage.py --info $(TB_BUILD)/coverage.info $(patsubst %,$(TB_BUILD)/%.cov.dat,$(TB_COVERAGE_CASES))

tb-xcheck:
	@mkdir -p $(TB_BUILD)
	iverilog -g2005 -o $(TB_BUILD)/xcheck.vvp tb/top/xcheck_tb.v tb/top/sim_primitives.v \
		$(sort $(wildcard rtl/*/*.v))
	vvp -n $(TB_BUILD)/xcheck.vvp

tb-cases:
	python3 tb/gen_cases.py tests/cases --expect

# FULL-LENGTH RUNS
# Outside CI. The stimulus and its expectation are generated into
# LONG_BUILD, and each run also applies the engine monitor's checks.
LONG_BUILD ?= build/long
LONG_US ?= 2000
LONG_FLOWS ?= 8192
LONG_AGING ?= 16
LONG_SYN_RATE ?= 1250000
LONG_CASES ?= long_line_rate long_overload long_export long_sweep_load
LONG_JOBS ?= 3

.PHONY: tb-long

tb-long:
	@mkdir -p $(LONG_BUILD)/cases
	/usr/bin/python3 tb/gen_long.py --length-us $(LONG_US) --flows $(LONG_FLOWS) --aging $(LONG_AGING) \
		--syn-rate $(LONG_SYN_RATE) --expect $(LONG_BUILD)/cases $(LONG_CASES)
	@for name in $(LONG_CASES); do echo $$name; done | \
		xargs -P $(LONG_JOBS) -I{} env TB_BUILD=$(LONG_BUILD) TB_CASE_DIR=$(LONG_BUILD)/cases sh -c \
			'if sh tb/run_case.sh {} > $(LONG_BUILD)/{}.run 2>&1; then echo "PASS {}"; else echo "FAIL {}"; fi' | \
		tee $(LONG_BUILD)/long.results
	@for name in $(LONG_CASES); do grep -h '^monitor' $(LONG_BUILD)/$$name.log | sed "s/^/$$name: /"; \
		grep -h 'MISMATCH\|^compare' $(LONG_BUILD)/$$name.compare | sed "s/^/$$name: /"; done
	@test $$(grep -c '^PASS' $(LONG_BUILD)/long.results) -eq $(words $(LONG_CASES))

# PLANTED FAULTS OF THE TOP-LEVEL CASES
# Each row of tb/faults.tsv plants one fault in a copy of an RTL file, and
# the case it names must fail on it. A fault that its case misses is listed
# with the reason in tb/faults_missed.txt, and one listed there that is
# caught fails the run, so the list stays current. Outside CI.
TB_FAULT_NAMES ?= $(shell awk -F '\t' 'NR > 1 { print $$1 }' tb/faults.tsv)
FAULTS_MISSED := tb/faults_missed.txt

.PHONY: tb-faults

tb-faults:
	@mkdir -p build/faults
	@test -f $(FAULTS_MISSED) || { echo "tb-faults: $(FAULTS_MISSED) missing" >&2; exit 1; }
	@for name in $(TB_FAULT_NAMES); do echo $$name; done | \
		xargs -P $(TB_JOBS) -I{} sh tb/run_fault.sh {} | tee build/faults/results
	@bad=0; for name in $(TB_FAULT_NAMES); do \
		listed=$$(grep -c "^$$name " $(FAULTS_MISSED)); \
		if grep -q "^CAUGHT $$name:" build/faults/results; then \
			if [ $$listed -gt 0 ]; then echo "tb-faults: $$name is caught but listed as missed"; bad=1; fi; \
		elif grep -q "^MISSED $$name:" build/faults/results; then \
			if [ $$listed -eq 0 ]; then echo "tb-faults: $$name missed"; bad=1; fi; \
		else echo "tb-faults: $$name did not run"; bad=1; fi; \
	done; test $$bad -eq 0

# NETLIST SMOKE TEST
# The smoke case on yosys's mapped netlist of the RTL with the case's test
# parameters. NETLIST_JSON may name another netlist, such as a copy with a
# fault from tb/netlist/plant.py, and NETLIST_BUILD its own build folder.
STAMP_INPUTS_netlist = $(RTL) flow/synth.tcl tb/netlist/synth.sh tests/cases/smoke.stim
NETLIST_JSON ?= $(BUILD)/netlist/smoke.json
NETLIST_BUILD ?= $(BUILD)/netlist

$(BUILD)/netlist/smoke.json: $(BUILD)/stamps/netlist.sha
	sh tb/netlist/synth.sh tests/cases/smoke.stim $@

tb-netlist: $(NETLIST_JSON)
	NETLIST_BUILD=$(NETLIST_BUILD) PYTHON=$(PYTHON) sh tb/netlist/run.sh $(NETLIST_JSON) smoke
