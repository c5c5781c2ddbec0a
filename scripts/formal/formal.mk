# Formal checks
SHELL := /bin/bash
FORMAL_BUILD ?= $(abspath build/formal)
FORMAL_JOBS ?= 3
formal_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
formal_sby := formal/gather_seq/gather_seq.sby
formal_sources := rtl/fx_pkg.sv rtl/fx_gather_seq.sv rtl/fx_key_compare.sv rtl/fx_clock_gate.sv tb/cells/ICGx1_ASAP7_75t_L.v \
  formal/gather_seq/gather_seq.sby formal/gather_seq/gather_seq.tcl formal/gather_seq/gather_seq_invariants.sv

# Breaking edit of the self-test
# The non-capture branch stops writing a pixel 31 color through to here_color.
selftest_line := if (color_write && color_row == group_row) begin
selftest_edit := s/if (color_write && color_row == group_row) begin/if (1'b0) begin/

.PHONY: formal formal-selftest

# Gather sequencer check block: proof and reach of its enables
# Every task must end PASS; FAIL, UNKNOWN, TIMEOUT, ERROR or no status fails.
formal:
	@mkdir -p $(FORMAL_BUILD)
	@start=$$(date +%s); \
	cd $(formal_root) && sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL_BUILD)/gather_seq $(formal_sby) prove cover \
	  > $(FORMAL_BUILD)/gather_seq.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E "summary:|DONE" $(FORMAL_BUILD)/gather_seq.log; \
	status=0; \
	for task in prove cover; do \
	  result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/gather_seq_$$task/status 2>/dev/null); \
	  echo "formal: gather_seq $$task $${result:-NO STATUS}"; \
	  [ "$$result" = PASS ] || status=1; \
	done; \
	[ $$code -eq 0 ] || { echo "formal: sby exited $$code, see $(FORMAL_BUILD)/gather_seq.log"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "FORMAL PASS in $$seconds s"; else echo "FORMAL FAIL in $$seconds s"; fi; \
	exit $$status

# Broken copy, which the same proof must fail with a trace
formal-selftest:
	@rm -rf $(FORMAL_BUILD)/selftest
	@mkdir -p $(FORMAL_BUILD)/selftest/tree
	@cd $(formal_root) && cp --parents $(formal_sources) $(FORMAL_BUILD)/selftest/tree/
	@start=$$(date +%s); \
	tree=$(FORMAL_BUILD)/selftest/tree; \
	if [ "$$(grep -cF '$(selftest_line)' $$tree/rtl/fx_gather_seq.sv)" != 1 ]; then \
	  echo "formal self-test: the line to break is not once in rtl/fx_gather_seq.sv"; exit 1; \
	fi; \
	sed -i "$(selftest_edit)" $$tree/rtl/fx_gather_seq.sv; \
	changed=$$(diff $(formal_root)/rtl/fx_gather_seq.sv $$tree/rtl/fx_gather_seq.sv | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ]; then \
	  echo "formal self-test: the edit changed $$changed lines, not one"; exit 1; \
	fi; \
	cd $$tree && sby -f -j $(FORMAL_JOBS) -d $(FORMAL_BUILD)/selftest/gather_seq $(formal_sby) prove \
	  > $(FORMAL_BUILD)/selftest/gather_seq.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E "summary:|DONE" $(FORMAL_BUILD)/selftest/gather_seq.log; \
	result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/selftest/gather_seq/status 2>/dev/null); \
	if [ $$code -eq 2 ] && [ "$$result" = FAIL ] \
	   && grep -q "summary: counterexample trace \[basecase\]" $(FORMAL_BUILD)/selftest/gather_seq.log \
	   && grep -q "summary: *failed assertion .* at fx_gather_seq.sv:" $(FORMAL_BUILD)/selftest/gather_seq.log; then \
	  echo "FORMAL SELFTEST PASS in $$seconds s: the broken copy failed the check block"; \
	else \
	  echo "FORMAL SELFTEST FAIL in $$seconds s: the broken copy was not caught (sby $$code, $${result:-no status})"; \
	  exit 1; \
	fi
