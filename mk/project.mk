.PHONY: check unit model

# the test command of the repository; CI runs it
check:
	scripts/check.sh

unit:
	@status=0; \
	for script in tb/unit/run_*.sh; do \
	  echo "unit: $$script"; \
	  bash $$script || status=1; \
	done; \
	exit $$status

# protocol models; outside CI
model:
	$(MAKE) -C model all
