# CSYN: slice and top flows, checks and sign-off

PYTHON ?= python3

include flow/slice.mk
include flow/top.mk
include tests/verify.mk
include scripts/checks.mk

.PHONY: views tables cases model-test bench early check-floorplan check-floorplan-slice check-floorplan-top check-floorplan-bad \
	mutants ci signoff signoff-slice signoff-top signoff-slice-hd signoff-top-hd handoff

# SRAM Liberty copies without internal power, for the flows and sign-off
views: slice-views

# generated tables and test cases
tables:
	$(PYTHON) tools/gen_tables.py

cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_slice_cases.py

# reference model unit tests
model-test:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# The top is built on the abstract of the placed slice, so a clean build
# places the slice first.
$(TOP_ABSTRACT)/csyn_slice.lef: | $(SLICE_RESULTS)/3_place.odb

# design rules and testbench at both levels, each run in its own folder
bench: views
	signoff run signoff/slice.toml --only lock,design,bench --out build/signoff_bench_slice
	signoff run signoff/top.toml --only lock,design,bench --out build/signoff_bench_top

# constraints and taps: the slice as placed, the top on its netlist, which is
# synthesized in a folder of its own on the abstract of the placed slice
early: slice-early
	$(MAKE) top-early-synth TOP_BUILD=$(CURDIR)/build/top_early TOP_SLICE_VIEWS=$(CURDIR)/build/top_early/slice_views

# floorplan and scan targets on the placed levels; the flows stitch the chains at placement
check-floorplan-slice: $(SLICE_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --level slice --odb $< --settings flow/slice/config.mk --chains 8

check-floorplan-top: $(TOP_RESULTS)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --level top --odb $< --settings flow/top/config.mk --chains 72

# bad case: the placed slice with scan_in[3] cut from its chain
check-floorplan-bad: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(CHECK_BAD)
	CASE_ODB=$< CASE_OUT=$(CHECK_BAD)/slice_chain_cut.odb CASE_PORT='scan_in[3]' \
		openroad -no_init -exit tests/cases/own_chain_cut.tcl > $(CHECK_BAD)/slice_chain_cut.log 2>&1
	! openroad -python -exit scripts/check_floorplan.py --level slice --odb $(CHECK_BAD)/slice_chain_cut.odb \
		--settings flow/slice/config.mk --chains 8 > $(CHECK_BAD)/slice_chain_cut.out 2>&1
	grep "FAIL scan/chains: 7 of 8" $(CHECK_BAD)/slice_chain_cut.out

check-floorplan: check-floorplan-slice check-floorplan-bad

# mutants at both levels; MUTANTS=0 leaves them out of a quick local run
MUTANTS ?= 1
mutants:
	signoff run signoff/slice.toml --only mutants --out build/signoff_mutants_slice
	signoff run signoff/top.toml --only mutants --out build/signoff_mutants_top

# what .ci/run calls: the benches, the slices placed and held to their checks, early sign-off at every level
ci: model-test bench coverage four-state slice-place check-floorplan early $(if $(filter 1,$(MUTANTS)),mutants) \
	hd-model-test hd-bench hd-coverage hd-check-floorplan hd-early $(if $(filter 1,$(MUTANTS)),hd-mutants)
ci: HD_SIGNOFF_JOBS = $(shell nproc)

# Full rebuild and sign-off of every level from a clean checkout, then the
# own checks. A sign-off run that fails leaves its exit code in build/ and
# lets make go on, so that the own checks still run under make -j; the
# signoff target then fails on it.
signoff-slice: slice-handoff
	signoff run signoff/slice.toml -j 8 --record --out build/signoff_slice; echo $$? > build/signoff_slice.rc

# The top's sign-off reads the slice's report (macro power and IR), which
# the slice's sign-off empties and rewrites: order them.
signoff-top: top-eco top-handoff | signoff-slice
	signoff run signoff/top.toml -j 8 --record --out build/signoff_top; echo $$? > build/signoff_top.rc

# The revision's slice is frozen to the base slice's final database and its
# top starts from the base top's, and its top's sign-off reads the revision
# slice's report. Both benches read the revision's cases, which the copy
# gets only from hd-cases (a sign-off of the revision top on the base's
# cases failed on CONFIG bit 4).
signoff-slice-hd: slice-hd hd-cases | slice-eco
	signoff run signoff/slice_hd.toml -j 8 --record --out build/signoff_slice_hd; echo $$? > build/signoff_slice_hd.rc

signoff-top-hd: top-hd-handoff hd-cases | signoff-slice-hd
	signoff run signoff/top_hd.toml -j 8 --record --out build/signoff_top_hd; echo $$? > build/signoff_top_hd.rc

ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(OWN_CHECKS) $(OWN_CHECKS_BAD): | signoff-slice signoff-top
hd-own-checks: | signoff-slice-hd signoff-top-hd
endif

SIGNOFF_LEVELS = slice top slice_hd top_hd
signoff: signoff-slice signoff-top signoff-slice-hd signoff-top-hd own-checks own-checks-bad hd-own-checks
	for level in $(SIGNOFF_LEVELS); do echo "$$level: sign-off exit $$(cat build/signoff_$$level.rc)"; done
	test "$$(cat $(foreach level,$(SIGNOFF_LEVELS),build/signoff_$(level).rc))" = "$$(printf '0\n0\n0\n0')"

# hand-off views of both levels and both revisions: GDS, LEF, Liberty per
# corner, netlist, SPEF, SDC
handoff: slice-handoff top-handoff slice-hd top-hd-handoff
include eco/hd.mk
include tests/verify_hd.mk
