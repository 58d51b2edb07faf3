# TOP-LEVEL TESTBENCH

TB_BUILD ?= build/tb
TB_JOBS ?= 6

TB_CASES ?= smoke min_frames_line_rate ping_pong zero_window_cover mid_stream slot_reuse \
	dropped_retransmission full_engine long_stall ack_before_data relocation_full \
	upload_reservation reordered_ack fcs_errors_runts link_loss_rejoin bad_frames \
	domain_resets export_stall \
	reset_sys reset_eng reset_mgmt_rx reset_rx0 reset_rx1 reset_rx2 reset_rx3 \
	reset_rx4 reset_rx5 reset_rx6 reset_rx7 fifo_reset_one_side reset_eng_write_phase \
	time_base_restart pll_unlock_write_phase counts_across_flush port_offset_drift \
	forward_n2_recreate back_to_back_create probe_end_next_frame same_fp_retry \
	same_fp_status_leak export_waiting_packet export_recreate export_pending mdio_access \
	register_commands

TB_COVERAGE_CASES ?= $(TB_CASES)

.PHONY: tb tb-all tb-coverage tb-xcheck tb-cases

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
