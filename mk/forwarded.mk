.PHONY: report-forwarded-clocks test-bad-forwarded-clocks

report-forwarded-clocks:
	@FWD_FLOW=$(CHECK_FLOW) scripts/report_forwarded_clocks.sh

test-bad-forwarded-clocks:
	$(call expect_rejection,report_forwarded_clocks,FWD_FLOW=$(CHECK_FLOW) scripts/report_forwarded_clocks.sh --bad,^REPORT FAIL: .*ch3: pg9_\* matches 0 outputs)
