# The checks read the build folder as it stands and never start the flow, so
# make signoff builds every level first. A check whose inputs are missing fails.

own_checks := scan_shift four_state slvt_share utilisation flat_timing insertion_skew withdrawn ir_spread

# the sign-off runs whose power lists the top's drop check reads
IR_SLICE_RUN ?= build/signoff/voq_slice
IR_TOP_RUN ?= build/signoff/voq_top

flow_netlists := $(foreach design,voq_slice voq_top,build/$(design)/synth.v build/$(design)/scan.v \
  build/$(design)/final/$(design).v build/$(design)/final/$(design).pwr.v)

# each check writes CHECK KEY FIGURE LIMIT PASS|FAIL to build/checks/KEY.txt, and
# one that stops before writing it still leaves a failing line
define own_check
	@mkdir -p build/checks
	@rm -f $(foreach key,$(1),build/checks/$(key).txt)
	@$(2) || status=$$?; \
	for key in $(1); do \
	  test -s build/checks/$$key.txt || { echo "CHECK $$key - - FAIL" | tee build/checks/$$key.txt; status=1; }; \
	done; \
	exit $${status:-0}
endef

.PHONY: own-checks own-checks-cases $(addprefix own-,$(own_checks))

# the slice alone, then the top's chains through the hub and all eight slices
own-scan_shift: build/kit/macros.txt
	$(call own_check,scan_shift,python3 scripts/scan_shift_sim.py --work build/checks/scan_shift \
	  --level voq_slice 8 constraints/voq_slice.shift.sdc build/voq_slice/final/voq_slice.v \
	  --level voq_top 16 constraints/voq_top.shift.sdc build/voq_top/final/voq_top.v build/voq_slice/final/voq_slice.v)

own-four_state: build/kit/macros.txt
	$(call own_check,four_state,python3 scripts/four_state.py)

own-slvt_share:
	$(call own_check,slvt_share,python3 scripts/slvt_share.py build/voq_slice/final/voq_slice.v build/voq_top/final/voq_top.v)

own-utilisation:
	$(call own_check,utilisation,python3 scripts/utilisation.py)

own-flat_timing own-insertion_skew &: build/kit/macros.txt
	$(call own_check,flat_timing insertion_skew,python3 scripts/flat_timing.py --threads $(THREADS))

own-withdrawn:
	$(call own_check,withdrawn,python3 scripts/withdrawn.py $(flow_netlists))

# the top's static drop with each slice's current spread over its straps,
# on the power lists of the sign-off runs, which make signoff runs first
own-ir_spread:
	$(call own_check,ir_spread,python3 scripts/ir_spread.py --slice-run $(IR_SLICE_RUN) --top-run $(IR_TOP_RUN))

# every check runs after a failure too
own-checks:
	@$(MAKE) -k --no-print-directory $(addprefix own-,$(own_checks)) || failed=1; \
	echo "own checks:"; \
	cat $(foreach key,$(own_checks),build/checks/$(key).txt); \
	if grep -h -v " PASS$$" $(foreach key,$(own_checks),build/checks/$(key).txt) | grep -q .; then failed=1; fi; \
	exit $${failed:-0}

# each check on its bad input in tests/cases, where it must fail with a figure
cases := build/checks/cases

own-checks-cases: build/kit/macros.txt
	@mkdir -p $(cases)
	@failed=0; \
	expect_fail() { \
	  if "$$@" > $(cases)/last.log 2>&1; then echo "case passed, but must fail: $$*"; failed=1; \
	  elif grep -E "^CHECK [a-z_]+ -?[0-9]" $(cases)/last.log; then :; \
	  else echo "case did not run: $$*"; tail -3 $(cases)/last.log; failed=1; fi; \
	}; \
	expect_fail python3 scripts/scan_shift_sim.py --extra 50 --work $(cases)/scan_shift --result $(cases)/scan_shift.txt \
	  --level scan_shift_gated 2 constraints/voq_slice.shift.sdc tests/cases/scan_shift_gated.v; \
	expect_fail python3 scripts/scan_shift_sim.py --extra 50 --work $(cases)/scan_shift_top --result $(cases)/scan_shift_top.txt \
	  --level scan_shift_top 4 constraints/voq_top.shift.sdc tests/cases/scan_shift_top.v tests/cases/scan_shift_slice.v; \
	expect_fail python3 scripts/four_state.py --work $(cases)/four_state --patch tests/cases/four_state_unreset.patch \
	  --result $(cases)/four_state.txt; \
	expect_fail python3 scripts/slvt_share.py --result $(cases)/slvt_share.txt tests/cases/slvt_heavy.v; \
	LEVEL=voq_slice ODB=build/voq_slice/final.odb OUT=$(cases)/voq_slice.odb $(openroad) tests/cases/bad_utilisation.tcl > /dev/null; \
	LEVEL=voq_top ODB=build/voq_top/final.odb OUT=$(cases)/voq_top.odb $(openroad) tests/cases/bad_utilisation.tcl > /dev/null; \
	expect_fail python3 scripts/utilisation.py --slice $(cases)/voq_slice.odb --top $(cases)/voq_top.odb \
	  --result $(cases)/utilisation.txt; \
	expect_fail python3 scripts/flat_timing.py --keys flat_timing --threads $(THREADS) --work $(cases)/flat_timing \
	  --extra tests/cases/flat_timing_tight.tcl --results $(cases); \
	expect_fail python3 scripts/flat_timing.py --keys flat_timing --threads $(THREADS) --work $(cases)/flat_timing_gated \
	  --alone flat_timing_gated tests/cases/flat_timing_gated.v --extra tests/cases/flat_timing_port_held.tcl \
	  --results $(cases)/flat_timing_gated; \
	expect_fail python3 scripts/flat_timing.py --keys insertion_skew --threads $(THREADS) --work $(cases)/insertion_skew \
	  --extra tests/cases/insertion_late.tcl --results $(cases); \
	expect_fail python3 scripts/withdrawn.py --result $(cases)/withdrawn.txt build/voq_slice/synth.v tests/cases/withdrawn_shape.v; \
	expect_fail python3 scripts/ir_spread.py --scale 3 --slice-run $(IR_SLICE_RUN) --top-run $(IR_TOP_RUN) \
	  --work $(cases)/ir_spread --result $(cases)/ir_spread.txt; \
	exit $$failed
