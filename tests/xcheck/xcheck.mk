# Reset X check under Icarus

.PHONY: xcheck xcheck_bad

# Check that no control output is unknown after reset
xcheck:
	bash tests/xcheck/run_xcheck.sh good

# Check that the same run fails on RTL with a reset removed
xcheck_bad:
	bash tests/xcheck/run_xcheck.sh bad
