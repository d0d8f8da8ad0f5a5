SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
export THREADS
export TMPDIR := /tmp

voq_slice_JSON ?= designs/voq_slice.json
voq_top_JSON ?= designs/voq_top.json

rtl_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(sorted(f for p in json.load(open(sys.argv[1]))["files"] for f in glob.glob(p))))' $(1) 2>/dev/null)

.PHONY: all slice slice-final top kit ci ci-signoff ci-model model ci-flow early early-voq_slice early-voq_top check-floorplan check-floorplan-top check-withdrawn pictures signoff clean FORCE

all: top

slice: build/voq_slice/reports/place.func.metrics build/voq_slice/reports/place.shift.metrics

top: build/voq_top/reports/place.func.metrics build/voq_top/reports/place.shift.metrics

# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tool runs log to build/NAME/logs and stop the build on an error
define run
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(1): $(2)"
	@DESIGN=$(1) DESIGN_JSON=$($(1)_JSON) $(3) > build/$(1)/logs/$(2).log 2>&1 || { tail -25 build/$(1)/logs/$(2).log; exit 1; }
endef

openroad = openroad -no_init -exit

# kit with the withdrawn shape left out
build/kit.inputs: scripts/setup_kit.sh FORCE
	$(stamp)

build/kit/macros.txt: build/kit.inputs
	scripts/setup_kit.sh build/kit

kit: build/kit/macros.txt

# timing, constraint, supply and macro checks of one stage in one mode
define report
build/$(1)/reports/$(2).$(3).inputs: flow/report.tcl flow/settings.tcl build/$(1)/$(2).odb constraints/$(1)$(if $(filter shift,$(3)),.shift).sdc $(4) FORCE
	$$(stamp)

build/$(1)/reports/$(2).$(3).metrics: build/$(1)/reports/$(2).$(3).inputs
	$$(call run,$(1),report.$(2).$(3),env STAGE=$(2) MODE=$(3) $$(openroad) flow/report.tcl)

endef

# stages of one level
define level

build/$(1)/synth.inputs: flow/synth.tcl flow/settings.tcl $($(1)_JSON) $(call rtl_files,$($(1)_JSON)) build/kit/macros.txt FORCE
	$$(stamp)

build/$(1)/synth.v: build/$(1)/synth.inputs
	$$(call run,$(1),synth,yosys -c flow/synth.tcl)
	scripts/check_withdrawn.sh $$@

build/$(1)/floorplan.inputs: flow/floorplan_$(1).tcl flow/settings.tcl build/$(1)/synth.v $(2) FORCE
	$$(stamp)

build/$(1)/floorplan.odb: build/$(1)/floorplan.inputs
	$$(call run,$(1),floorplan,$$(openroad) flow/floorplan_$(1).tcl)

build/$(1)/tapcell.inputs: flow/tapcell.tcl flow/settings.tcl build/$(1)/floorplan.odb FORCE
	$$(stamp)

build/$(1)/tapcell.odb: build/$(1)/tapcell.inputs
	$$(call run,$(1),tapcell,$$(openroad) flow/tapcell.tcl)

build/$(1)/pdn.inputs: flow/pdn_$(1).tcl flow/settings.tcl build/$(1)/tapcell.odb FORCE
	$$(stamp)

build/$(1)/pdn.odb: build/$(1)/pdn.inputs
	$$(call run,$(1),pdn,$$(openroad) flow/pdn_$(1).tcl)

build/$(1)/scan.inputs: flow/scan.tcl flow/settings.tcl build/$(1)/pdn.odb FORCE
	$$(stamp)

build/$(1)/scan.odb: build/$(1)/scan.inputs
	$$(call run,$(1),scan,$$(openroad) flow/scan.tcl)

build/$(1)/global_place.inputs: flow/global_place.tcl flow/settings.tcl build/$(1)/scan.odb constraints/$(1).sdc $(2) FORCE
	$$(stamp)

build/$(1)/global_place.odb: build/$(1)/global_place.inputs
	$$(call run,$(1),global_place,$$(openroad) flow/global_place.tcl)

build/$(1)/place.inputs: flow/place.tcl flow/settings.tcl build/$(1)/global_place.odb constraints/$(1).sdc $(2) FORCE
	$$(stamp)

build/$(1)/place.odb: build/$(1)/place.inputs
	$$(call run,$(1),place,$$(openroad) flow/place.tcl)

$(foreach stage,global_place place,$(foreach mode,func shift,$(call report,$(1),$(stage),$(mode),$(2))))

endef

# Stages after placement. A second argument names the views of blocks
# inside the level, a third their GDS.
define backend

build/$(1)/cts.inputs: flow/cts.tcl flow/backend.tcl flow/settings.tcl build/$(1)/place.odb constraints/$(1).sdc $(2) FORCE
	$$(stamp)

build/$(1)/cts.odb: build/$(1)/cts.inputs
	$$(call run,$(1),cts,$$(openroad) flow/cts.tcl)

build/$(1)/global_route.inputs: flow/global_route.tcl flow/backend.tcl flow/settings.tcl build/$(1)/cts.odb constraints/$(1).sdc $(2) FORCE
	$$(stamp)

build/$(1)/global_route.odb: build/$(1)/global_route.inputs
	$$(call run,$(1),global_route,$$(openroad) flow/global_route.tcl)

build/$(1)/route.inputs: flow/route.tcl flow/backend.tcl flow/settings.tcl build/$(1)/global_route.odb FORCE
	$$(stamp)

build/$(1)/route.odb: build/$(1)/route.inputs
	$$(call run,$(1),route,$$(openroad) flow/route.tcl)

# Two rounds of timing repair on the detailed routes' own parasitics. Each
# starts with a threshold-voltage pass that keeps the routes, and routes
# every net again on its old guides only while misses remain. The second
# mends what the first round's routes missed (slew on the clock gates' test
# enables in run BA).
build/$(1)/eco.inputs: flow/eco.tcl flow/eco_apply.tcl flow/backend.tcl flow/settings.tcl build/$(1)/route.odb constraints/$(1).sdc FORCE
	$$(stamp)

build/$(1)/eco.odb: build/$(1)/eco.inputs
	$$(call run,$(1),eco,$$(openroad) flow/eco.tcl)
	$$(call run,$(1),eco_apply,$$(openroad) flow/eco_apply.tcl)

build/$(1)/eco2.inputs: flow/eco.tcl flow/eco_apply.tcl flow/backend.tcl flow/settings.tcl build/$(1)/eco.odb constraints/$(1).sdc FORCE
	$$(stamp)

build/$(1)/eco2.odb: build/$(1)/eco2.inputs
	$$(call run,$(1),eco2,env ECO_FROM=eco ECO_TO=eco2 $$(openroad) flow/eco.tcl)
	$$(call run,$(1),eco2_apply,env ECO_TO=eco2 $$(openroad) flow/eco_apply.tcl)

build/$(1)/finish.inputs: flow/finish.tcl flow/backend.tcl flow/settings.tcl build/$(1)/eco2.odb FORCE
	$$(stamp)

build/$(1)/final.odb build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/$(1)/final/$(1).pwr.v $(foreach corner,slow typical fast,build/$(1)/final/$(1).$(corner).spef) &: build/$(1)/finish.inputs
	$$(call run,$(1),finish,env FINISH_FROM=eco2 $$(openroad) flow/finish.tcl)

build/$(1)/gds.inputs: flow/gds.py build/$(1)/final/$(1).def $(3) FORCE
	$$(stamp)

build/$(1)/final/$(1).gds: build/$(1)/gds.inputs
	$$(call run,$(1),gds,$(PYTHON_EXE) flow/gds.py)

$(foreach stage,cts final,$(foreach mode,func shift,$(call report,$(1),$(stage),$(mode),$(2) flow/backend.tcl)))

build/$(1)/reports/final.func.inputs build/$(1)/reports/final.shift.inputs: $(foreach corner,slow fast,build/$(1)/final/$(1).$(corner).spef)

endef

slice_views := build/voq_slice/abstract/voq_slice.lef build/voq_slice/abstract/voq_slice.slow.lib build/voq_slice/abstract/voq_slice.typical.lib build/voq_slice/abstract/voq_slice.fast.lib

$(eval $(call level,voq_slice,))
$(eval $(call level,voq_top,$(slice_views)))
$(eval $(call backend,voq_slice,,))

slice_final := build/voq_slice/final/voq_slice.gds $(slice_views) \
  $(foreach stage,cts final,$(foreach mode,func shift,build/voq_slice/reports/$(stage).$(mode).metrics))

slice-final: $(slice_final)

# the slice's abstract and timing views for the top, from the routed slice, one corner a session
build/voq_slice/abstract.inputs: flow/abstract.tcl flow/backend.tcl flow/settings.tcl build/voq_slice/final.odb \
  $(foreach corner,slow typical fast,build/voq_slice/final/voq_slice.$(corner).spef) constraints/voq_slice.sdc FORCE
	$(stamp)

$(slice_views) &: build/voq_slice/abstract.inputs
	@mkdir -p build/voq_slice/abstract
	$(call run,voq_slice,abstract.lef,env VIEW=lef $(openroad) flow/abstract.tcl)
	$(call run,voq_slice,abstract.slow,env VIEW=slow $(openroad) flow/abstract.tcl)
	$(call run,voq_slice,abstract.typical,env VIEW=typical $(openroad) flow/abstract.tcl)
	$(call run,voq_slice,abstract.fast,env VIEW=fast $(openroad) flow/abstract.tcl)

# the slice's earliest and latest sinks behind its clock pin, for the top's clock window
# at each corner in a session of its own
build/voq_slice/sinks.inputs: flow/sinks_voq_slice.tcl flow/backend.tcl flow/settings.tcl build/voq_slice/final.odb \
  build/voq_slice/final/voq_slice.slow.spef build/voq_slice/final/voq_slice.fast.spef constraints/voq_slice.sdc FORCE
	$(stamp)

build/voq_slice/reports/final.sinks.slow.txt build/voq_slice/reports/final.sinks.fast.txt &: build/voq_slice/sinks.inputs
	$(call run,voq_slice,sinks.slow,env SINKS_CORNER=slow $(openroad) flow/sinks_voq_slice.tcl)
	$(call run,voq_slice,sinks.fast,env SINKS_CORNER=fast $(openroad) flow/sinks_voq_slice.tcl)

# checks
check-withdrawn: build/voq_slice/synth.v build/voq_slice/scan.v build/voq_top/synth.v
	scripts/check_withdrawn.sh $^ $(wildcard build/voq_top/scan.v)

build/voq_slice/reports/global_place.floorplan.txt: scripts/check_floorplan.tcl flow/settings.tcl build/voq_slice/global_place.odb
	DESIGN=voq_slice DESIGN_JSON=$(voq_slice_JSON) PLACED_ODB=build/voq_slice/global_place.odb $(openroad) scripts/check_floorplan.tcl | tee $@

check-floorplan: build/voq_slice/reports/global_place.floorplan.txt
	@cat $<

check-floorplan-top: build/voq_top/reports/place.func.metrics
	DESIGN=voq_top DESIGN_JSON=$(voq_top_JSON) $(openroad) scripts/check_floorplan.tcl

# the slice through global placement, as CI runs it
ci-flow: build/voq_slice/reports/global_place.func.metrics build/voq_slice/reports/global_place.shift.metrics \
  build/voq_slice/reports/global_place.floorplan.txt
	scripts/check_withdrawn.sh build/voq_slice/synth.v build/voq_slice/scan.v

# what CI runs on every landing; every step runs after a failure too
ci:
	scripts/ci.sh

ci-model:
	python3 -m pytest -q tests/model

ci-signoff:
	signoff run signoff/voq_slice.toml --only lock,design,bench
	signoff run signoff/voq_top.toml --only lock,design,bench

# model checking, outside CI
model:
	$(MAKE) -C model

# constraints and taps on what CI builds: the slice through global placement, the top's netlist
early: early-voq_slice early-voq_top

early-voq_slice: build/voq_slice/global_place.odb
	signoff run -j $(THREADS) signoff/voq_slice.toml --early $<

early-voq_top: build/voq_top/synth.v
	signoff run -j $(THREADS) signoff/voq_top.toml --early $<

pictures: build/voq_slice/place.odb
	DESIGN=voq_slice openroad -python -exit flow/picture.py
	$(if $(wildcard build/voq_slice/final/voq_slice.gds),DESIGN=voq_slice WIDTH=900 $(PYTHON_EXE) flow/picture_gds.py)
	$(if $(wildcard build/voq_top/place.odb),DESIGN=voq_top openroad -python -exit flow/picture.py)

include mk/top.mk mk/checks.mk

# Every level from an empty build folder to GDS, each judged by signoff, then
# the project's own checks. Every step runs after a failure too.
signoff:
	@git diff --quiet HEAD -- || { echo "signoff: the checkout has changes; run it on a clean checkout"; exit 1; }
	$(MAKE) clean
	@failed=0; \
	$(MAKE) slice-final || failed=1; \
	signoff run -j $(THREADS) signoff/voq_slice.toml || failed=1; \
	$(MAKE) top-final || failed=1; \
	signoff run -j $(THREADS) signoff/voq_top.toml || failed=1; \
	if $(MAKE) -n own-checks > /dev/null 2>&1; then \
	  $(MAKE) own-checks || failed=1; \
	else \
	  echo "signoff: no target own-checks, so the project's own checks did not run"; failed=1; \
	fi; \
	exit $$failed

clean:
	rm -rf build/voq_slice build/voq_top build/kit build/kit.inputs
