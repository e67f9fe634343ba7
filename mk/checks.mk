.PHONY: check-reset-x check-hit-latency check-slvt check-scan-shift check-flat-timing check-utilization check-top-views test-checks-bad
.PHONY: test-bad-reset-x test-bad-hit-latency test-bad-slvt test-bad-scan-shift test-bad-flat-timing test-bad-utilization test-bad-top-views

CHECK_LEVELS ?= clp_lane clp_remap clp_top
CHECK_FLOW ?= build/flow
CHECK_BAD := build/checks/bad

# RESET_X_NETLISTS names a netlist of the top and of each partition for a second, gate-level run
check-reset-x:
	@scripts/check_reset_x.sh
	@if [ -n "$(RESET_X_NETLISTS)" ]; then \
	  scripts/check_reset_x.sh $(foreach netlist,$(RESET_X_NETLISTS),--netlist $(netlist)); \
	fi

check-hit-latency:
	@scripts/check_hit_latency.sh

# the routed database where there is one, else the placed one
check-slvt:
	@mkdir -p build/checks
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  database=$(CHECK_FLOW)/$$level/final.odb; \
	  [ -f $$database ] || database=$(CHECK_FLOW)/$$level/place.odb; \
	  DB=$$database openroad -no_init -exit scripts/check_slvt.tcl > build/checks/slvt_$$level.log 2>&1 || status=1; \
	  grep -v "^\(OpenROAD\|Features\|This program\|Components\|\[INFO\)" build/checks/slvt_$$level.log; \
	done; \
	exit $$status

check-scan-shift:
	@scripts/check_scan_shift.sh $(CHECK_LEVELS)

check-utilization:
	@scripts/check_utilization.sh $(CHECK_FLOW)

check-flat-timing:
	@FLAT_FLOW=$(CHECK_FLOW) scripts/check_flat_timing.sh

# the top's views as handed over, on its forwarded clock outputs
check-top-views:
	@python3 scripts/check_top_views.py $(foreach corner,SS TT FF,$(CHECK_FLOW)/clp_top/clp_top_$(corner).lib)

# every check must reject its bad input with its own finding, not stop for another reason
define expect_rejection
	@mkdir -p $(CHECK_BAD)
	@if $(2) > $(CHECK_BAD)/$(1).log 2>&1; then \
	  cat $(CHECK_BAD)/$(1).log; echo "$(1) accepted its bad input"; exit 1; \
	elif grep -E '$(3)' $(CHECK_BAD)/$(1).log; then \
	  echo "$(1) rejected its bad input as expected"; \
	else \
	  tail -20 $(CHECK_BAD)/$(1).log; echo "$(1) stopped on its bad input without the finding"; exit 1; \
	fi
endef

test-checks-bad: test-bad-reset-x test-bad-hit-latency test-bad-slvt test-bad-scan-shift test-bad-flat-timing test-bad-utilization test-bad-top-views test-bad-forwarded-clocks

test-bad-reset-x:
	$(call expect_rejection,check_reset_x,scripts/check_reset_x.sh --bad,^CHECK FAIL: hw_ready is [xz])

test-bad-hit-latency:
	$(call expect_rejection,check_hit_latency,scripts/check_hit_latency.sh --bad,^CHECK FAIL: remap hit took)

test-bad-slvt:
	$(call expect_rejection,check_slvt,DB=tests/cases/slvt_bad.def openroad -no_init -exit scripts/check_slvt.tcl,^CHECK FAIL: SLVT is)

test-bad-scan-shift:
	$(call expect_rejection,check_scan_shift,scripts/check_scan_shift.sh --bad clp_lane,^CHECK FAIL: chain)

test-bad-flat-timing:
	$(call expect_rejection,check_flat_timing,FLAT_TOP=clp_lane FLAT_FLOW=$(CHECK_FLOW) scripts/check_flat_timing.sh --bad,^CHECK FAIL: .*setup WNS -)

test-bad-utilization:
	$(call expect_rejection,check_utilization,scripts/check_utilization.sh tests/cases/utilization_bad,^CHECK FAIL: clp_lane starts at)

test-bad-top-views:
	$(call expect_rejection,check_top_views,python3 scripts/check_top_views.py tests/cases/top_views_bad_SS.lib,^CHECK FAIL: .*clk_dram_ch0 .* is related to itself)
