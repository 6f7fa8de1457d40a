# Own checks of the targets that sign-off does not measure, and their bad cases

PYTHON ?= python3
CHECK_BUILD ?= build/checks

# final databases and netlists
CHECK_SLICE_ODB ?= build/slice/eco/results/6_final.odb
CHECK_TOP_ODB ?= build/top/eco/results/6_final.odb
CHECK_TOP_SYNTH ?= build/top/results/1_2_yosys.v
CHECK_SLICE_CHAINS ?= build/slice/reports/scan_chains.txt
# slice, or slice_hd for the revision's utilization window (check_floorplan.py)
CHECK_SLICE_LEVEL ?= slice
CHECK_TOP_CHAINS ?= build/top/reports/scan_chains.txt

# Flat timing reads sign-off's final netlists and extracted parasitics. In a
# SPEF path, {corner} stands for slow, typical or fast and {kit_corner} for
# SS, TT or FF.
CHECK_SIGNOFF_SLICE ?= build/signoff_slice
CHECK_SIGNOFF_TOP ?= build/signoff_top
CHECK_FLAT_SLICE_NETLIST ?= $(CHECK_SIGNOFF_SLICE)/layout/final.v
CHECK_FLAT_TOP_NETLIST ?= $(CHECK_SIGNOFF_TOP)/layout/final.v
CHECK_FLAT_SLICE_SPEF ?= $(CHECK_SIGNOFF_SLICE)/parasitics/{kit_corner}.spef
CHECK_FLAT_TOP_SPEF ?= $(CHECK_SIGNOFF_TOP)/parasitics/{kit_corner}.spef
CHECK_FLAT_OPTIONS ?=

.PHONY: own-checks check-targets-slice check-targets-top check-latency flat-timing scan-shift-slice scan-shift-top \
	check-floorplan-final own-checks-bad own-bad-pins own-bad-slvt own-bad-latency own-bad-flat own-bad-flat-reference own-bad-slice-netlist \
	own-bad-scan-order own-bad-scan-cut

OWN_CHECKS = check-targets-slice check-targets-top check-floorplan-final check-latency flat-timing scan-shift-slice scan-shift-top
own-checks: $(OWN_CHECKS)

# Vt mix and utilization
check-targets-slice:
	openroad -python -exit scripts/check_targets.py --level $(CHECK_SLICE_LEVEL) --sdc constraints/slice.sdc \
		--odb $(CHECK_SLICE_ODB)

check-targets-top:
	openroad -python -exit scripts/check_targets.py --level top --odb $(CHECK_TOP_ODB)

# pin edges, slice rows and orientation, layers and chains of the final top
check-floorplan-final:
	openroad -python -exit scripts/check_floorplan.py --level top --odb $(CHECK_TOP_ODB) --settings flow/top/config.mk --chains 72

# latency from the slice pins to jtx_data
check-latency:
	$(PYTHON) scripts/check_latency.py $(CHECK_TOP_SYNTH) --work $(CHECK_BUILD)/latency

# flat timing of the top with its slices
flat-timing:
	$(PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_FLAT_TOP_NETLIST) --slice-netlist $(CHECK_FLAT_SLICE_NETLIST) \
		--top-spef '$(CHECK_FLAT_TOP_SPEF)' --slice-spef '$(CHECK_FLAT_SLICE_SPEF)' $(CHECK_FLAT_OPTIONS) \
		--work $(CHECK_BUILD)/flat

# scan shift through every chain
scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --level slice --odb $(CHECK_SLICE_ODB) --slice-order $(CHECK_SLICE_CHAINS) \
		--work $(CHECK_BUILD)/scan_slice

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --level top --odb $(CHECK_TOP_ODB) --slice-odb $(CHECK_SLICE_ODB) \
		--slice-order $(CHECK_SLICE_CHAINS) --top-order $(CHECK_TOP_CHAINS) --work $(CHECK_BUILD)/scan_top

# Bad cases: each target passes only when its check fails for the planted fault.
CHECK_BAD = $(CHECK_BUILD)/bad
OWN_CHECKS_BAD = own-bad-pins own-bad-slvt own-bad-latency own-bad-flat own-bad-flat-reference own-bad-slice-netlist own-bad-scan-order \
	own-bad-scan-cut
own-checks-bad: $(OWN_CHECKS_BAD)

own-bad-pins:
	mkdir -p $(CHECK_BAD)
	CASE_ODB=$(CHECK_TOP_ODB) CASE_OUT=$(CHECK_BAD)/top_pins_north.odb openroad -no_init -exit tests/cases/own_pins_north.tcl \
		> $(CHECK_BAD)/top_pins_north.log 2>&1
	! openroad -python -exit scripts/check_floorplan.py --level top --odb $(CHECK_BAD)/top_pins_north.odb \
		--settings flow/top/config.mk --chains 72 > $(CHECK_BAD)/top_pins_north.out 2>&1
	grep -F "FAIL pins/jtx_.*" $(CHECK_BAD)/top_pins_north.out

own-bad-slvt:
	mkdir -p $(CHECK_BAD)
	CASE_ODB=$(CHECK_SLICE_ODB) CASE_OUT=$(CHECK_BAD)/slvt_heavy.odb openroad -no_init -exit tests/cases/own_slvt_heavy.tcl > $(CHECK_BAD)/slvt_heavy.log 2>&1
	! openroad -python -exit scripts/check_targets.py --level slice --odb $(CHECK_BAD)/slvt_heavy.odb > $(CHECK_BAD)/slvt.out 2>&1
	grep "FAIL  vt/slvt" $(CHECK_BAD)/slvt.out

own-bad-latency:
	mkdir -p $(CHECK_BAD)
	! $(PYTHON) scripts/check_latency.py $(CHECK_TOP_SYNTH) --spec tests/cases/own_latency_long.rst \
		--work $(CHECK_BAD)/latency > $(CHECK_BAD)/latency.out 2>&1
	grep "FAIL latency/table" $(CHECK_BAD)/latency.out

own-bad-flat:
	mkdir -p $(CHECK_BAD)
	awk -f tests/cases/own_spef_rename.awk $(subst {kit_corner},SS,$(subst {corner},slow,$(CHECK_FLAT_SLICE_SPEF))) > $(CHECK_BAD)/slice_renamed.spef
	! $(PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_FLAT_TOP_NETLIST) --slice-netlist $(CHECK_FLAT_SLICE_NETLIST) \
		--top-spef '$(CHECK_FLAT_TOP_SPEF)' --slice-spef $(CHECK_BAD)/slice_renamed.spef $(CHECK_FLAT_OPTIONS) \
		--modes func --corners slow --work $(CHECK_BAD)/flat > $(CHECK_BAD)/flat.out 2>&1
	grep "read_spef gave" $(CHECK_BAD)/flat.out

own-bad-flat-reference:
	mkdir -p $(CHECK_BAD)
	awk -f tests/cases/own_flat_slice_reference.awk constraints/top.sdc > $(CHECK_BAD)/top_slice_reference.sdc
	! $(PYTHON) scripts/flat_timing.py --top-netlist $(CHECK_FLAT_TOP_NETLIST) --slice-netlist $(CHECK_FLAT_SLICE_NETLIST) \
		--top-spef '$(CHECK_FLAT_TOP_SPEF)' --slice-spef '$(CHECK_FLAT_SLICE_SPEF)' --sdc $(CHECK_BAD)/top_slice_reference.sdc \
		$(CHECK_FLAT_OPTIONS) --modes func --corners slow --work $(CHECK_BAD)/flat_reference > $(CHECK_BAD)/flat_reference.out 2>&1
	grep "count from u_slice2/.*inside a slice" $(CHECK_BAD)/flat_reference.out

own-bad-slice-netlist:
	mkdir -p $(CHECK_BAD)
	echo 'read_db $(CHECK_SLICE_ODB); write_verilog $(CHECK_BAD)/slice.v' > $(CHECK_BAD)/slice_netlist.tcl
	openroad -no_init -exit $(CHECK_BAD)/slice_netlist.tcl > $(CHECK_BAD)/slice_netlist.log 2>&1

own-bad-scan-order: own-bad-slice-netlist
	awk -f tests/cases/own_scan_order_short.awk $(CHECK_SLICE_CHAINS) > $(CHECK_BAD)/chains_short.txt
	! $(PYTHON) scripts/scan_shift.py --level slice --netlist $(CHECK_BAD)/slice.v --slice-order $(CHECK_BAD)/chains_short.txt \
		--work $(CHECK_BAD)/scan_short > $(CHECK_BAD)/scan_short.out 2>&1
	grep -E "^ +5 .*FAIL" $(CHECK_BAD)/scan_short.out

own-bad-scan-cut: own-bad-slice-netlist
	$(PYTHON) tests/cases/own_scan_cut.py $(CHECK_BAD)/slice.v $(CHECK_SLICE_CHAINS) 3 10 $(CHECK_BAD)/slice_cut.v
	! $(PYTHON) scripts/scan_shift.py --level slice --netlist $(CHECK_BAD)/slice_cut.v --slice-order $(CHECK_SLICE_CHAINS) \
		--work $(CHECK_BAD)/scan_cut > $(CHECK_BAD)/scan_cut.out 2>&1
	grep -E "^ +3 .*FAIL" $(CHECK_BAD)/scan_cut.out
