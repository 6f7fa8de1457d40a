# Coverage and the four-state runs, included by the Makefile

.PHONY: coverage four-state

# line and branch coverage of both benches, each level in its own folder
coverage:
	signoff run signoff/slice.toml --only coverage --out build/signoff_coverage_slice
	signoff run signoff/top.toml --only coverage --out build/signoff_coverage_top

# no control output unknown after reset, under Icarus
four-state:
	$(PYTHON) scripts/four_state.py --level slice
	$(PYTHON) scripts/four_state.py --level top
