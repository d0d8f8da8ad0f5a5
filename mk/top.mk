# the top's stages after placement

.PHONY: top-final top-picture

slice_gds := build/voq_slice/final/voq_slice.gds

top_views := build/voq_top/abstract/voq_top.lef build/voq_top/abstract/voq_top.slow.lib build/voq_top/abstract/voq_top.fast.lib

top_final := build/voq_top/final/voq_top.gds $(top_views) build/voq_top/reports/final.over_slices.txt build/voq_top/final_judge/done \
  $(foreach stage,cts final,$(foreach mode,func shift,build/voq_top/reports/$(stage).$(mode).metrics))

top-final: $(top_final)

# The top has its own clock tree and global route. Detailed route, the
# final netlist, parasitics and GDS come from the slice's scripts.
build/voq_top/cts.inputs: flow/cts_voq_top.tcl flow/cts_shift_voq_top.tcl flow/backend.tcl flow/settings.tcl build/voq_top/place.odb constraints/voq_top.sdc constraints/voq_top.shift.sdc $(slice_views) FORCE
	$(stamp)

build/voq_top/cts.odb: build/voq_top/cts.inputs
	$(call run,voq_top,cts,$(openroad) flow/cts_voq_top.tcl)
	$(call run,voq_top,cts_shift,$(openroad) flow/cts_shift_voq_top.tcl)

build/voq_top/global_route.inputs: flow/global_route_voq_top.tcl flow/global_route_shift_voq_top.tcl flow/backend.tcl flow/settings.tcl build/voq_top/cts.odb constraints/voq_top.sdc constraints/voq_top.shift.sdc $(slice_views) FORCE
	$(stamp)

# func repairs on the global routes, then shift hold repair in a session of its own
build/voq_top/global_route.odb: build/voq_top/global_route.inputs
	$(call run,voq_top,global_route,$(openroad) flow/global_route_voq_top.tcl)
	$(call run,voq_top,global_route_shift,$(openroad) flow/global_route_shift_voq_top.tcl)

build/voq_top/route.inputs: flow/route.tcl flow/backend.tcl flow/settings.tcl build/voq_top/global_route.odb FORCE
	$(stamp)

# top_route_passes bounds the detailed router when set (make top-final
# top_route_passes=6, as for run AE, which converged inside the bound).
build/voq_top/route.odb: build/voq_top/route.inputs
	$(call run,voq_top,route,$(if $(top_route_passes),env ROUTE_PASSES=$(top_route_passes)) $(openroad) flow/route.tcl)

build/voq_top/eco.inputs: flow/eco_voq_top.tcl flow/backend.tcl flow/settings.tcl build/voq_top/route.odb constraints/voq_top.sdc $(slice_views) build/voq_slice/reports/final.sinks.slow.txt FORCE
	$(stamp)

# The top's own ECO round, by threshold-voltage swaps alone, which keep
# every wire: for setup, for the skew over all clock sinks and for hold.
# The swap step chooses the setup swaps in a session whose global router
# then holds stale state, so the apply step makes them, and chooses the
# others, in a session of its own. The write step makes them all on the
# routed database, which is never extracted, since extraction drops the
# router's patches.
build/voq_top/eco.odb: build/voq_top/eco.inputs
	@rm -f $@ build/voq_top/eco/swaps.txt build/voq_top/eco/eco_swaps.txt
	$(call run,voq_top,eco_swap,env ECO_STEP=swap $(openroad) flow/eco_voq_top.tcl)
	$(call run,voq_top,eco_apply,env ECO_STEP=apply $(openroad) flow/eco_voq_top.tcl)
	$(call run,voq_top,eco_write,env ECO_STEP=write $(openroad) flow/eco_voq_top.tcl)

# The hold round times each mode at each corner in a session of its own, as
# sign-off does, then buffers the hold misses and the slew misses and routes
# the changed nets on the routed database.
hold_judge = DESIGN=voq_top DESIGN_JSON=$(voq_top_JSON) HOLD_STEP=judge HOLD_FROM=$(1) HOLD_SPEF=$(2) HOLD_OUT=$(3) MODE=$(4) CORNER=$(5) \
  $(openroad) flow/hold_voq_top.tcl > $(3)/judge.$(4).$(5).log 2>&1 || echo $(4).$(5) >> $(3)/failed

define hold_judges
	@rm -rf $(3) && mkdir -p $(3)
	@echo "voq_top: hold judge of $(1)"
	@$(call hold_judge,$(1),$(2),$(3),func,slow) & $(call hold_judge,$(1),$(2),$(3),func,fast) & \
	  $(call hold_judge,$(1),$(2),$(3),shift,slow) & $(call hold_judge,$(1),$(2),$(3),shift,fast) & \
	  $(call hold_judge,$(1),$(2),$(3),func,typical) & wait
	@if [ -s $(3)/failed ]; then for f in $$(cat $(3)/failed); do tail -25 $(3)/judge.$$f.log; done; exit 1; fi
	@grep -h "^hold: " $(3)/judge.*.log
endef

build/voq_top/hold.inputs: flow/hold_voq_top.tcl flow/backend.tcl flow/settings.tcl build/voq_top/eco.odb constraints/voq_top.sdc constraints/voq_top.shift.sdc $(slice_views) \
  build/voq_slice/reports/final.sinks.slow.txt build/voq_slice/reports/final.sinks.fast.txt FORCE
	$(stamp)

build/voq_top/hold.odb: build/voq_top/hold.inputs
	@rm -f $@
	$(call hold_judges,eco,build/voq_top/eco/eco.spef,build/voq_top/hold)
	$(call run,voq_top,hold_fix,env HOLD_STEP=fix HOLD_SPEF=build/voq_top/eco/eco.spef $(openroad) flow/hold_voq_top.tcl)

# Two more hold rounds, each on the routed database of the one before and
# judged on its own extraction, for the endpoints whose slack the routing
# of the round before moved. They keep 10 ps of setup at SS, and 50 ps at
# the slices' input pins, whose views leave out the slew of the top's wire.
# The third round leaves the clock nets as routed (hold_voq_top.tcl).
define hold_round
build/voq_top/$(1)_extract.inputs: flow/extract.tcl flow/backend.tcl flow/settings.tcl build/voq_top/$(1).odb FORCE
	$$(stamp)

build/voq_top/$(1).spef: build/voq_top/$(1)_extract.inputs
	$$(call run,voq_top,$(1)_extract,env EXTRACT_FROM=$(1) EXTRACT_OUT=$$@ $$(openroad) flow/extract.tcl)

build/voq_top/$(2).inputs: flow/hold_voq_top.tcl flow/backend.tcl flow/settings.tcl build/voq_top/$(1).odb build/voq_top/$(1).spef \
  constraints/voq_top.sdc constraints/voq_top.shift.sdc $$(slice_views) \
  build/voq_slice/reports/final.sinks.slow.txt build/voq_slice/reports/final.sinks.fast.txt FORCE
	$$(stamp)

build/voq_top/$(2).odb: build/voq_top/$(2).inputs
	@rm -f $$@
	$$(call hold_judges,$(1),build/voq_top/$(1).spef,build/voq_top/$(2))
	$$(call run,voq_top,$(2)_fix,env HOLD_STEP=fix HOLD_FROM=$(1) HOLD_SPEF=build/voq_top/$(1).spef HOLD_OUT=build/voq_top/$(2) \
	  HOLD_WRITE=$(2) HOLD_SETUP_MARGIN=10 HOLD_SLICE_PIN_MARGIN=50 HOLD_CLOCK_EDITS=$(3) $$(openroad) flow/hold_voq_top.tcl)
endef

$(eval $(call hold_round,hold,hold2,1))
$(eval $(call hold_round,hold2,hold3,0))

# The M8 and M9 supply straps at half their pitch, on the routed database
# (flow/pdn_mesh_voq_top.tcl): supply shapes above M7 and V7 cuts on the M7
# supply straps only.
build/voq_top/mesh.inputs: flow/pdn_mesh_voq_top.tcl flow/settings.tcl build/voq_top/hold3.odb FORCE
	$(stamp)

build/voq_top/mesh.odb: build/voq_top/mesh.inputs
	$(call run,voq_top,mesh,env MESH_FROM=hold3 MESH_WRITE=mesh $(openroad) flow/pdn_mesh_voq_top.tcl)

build/voq_top/finish.inputs: flow/finish.tcl flow/backend.tcl flow/settings.tcl build/voq_top/mesh.odb FORCE
	$(stamp)

build/voq_top/final.odb build/voq_top/final/voq_top.def build/voq_top/final/voq_top.v build/voq_top/final/voq_top.pwr.v \
  $(foreach corner,slow typical fast,build/voq_top/final/voq_top.$(corner).spef) &: build/voq_top/finish.inputs
	$(call run,voq_top,finish,env FINISH_FROM=mesh $(openroad) flow/finish.tcl)

build/voq_top/gds.inputs: flow/gds.py build/voq_top/final/voq_top.def build/voq_slice/abstract/voq_slice.lef $(slice_gds) FORCE
	$(stamp)

build/voq_top/final/voq_top.gds: build/voq_top/gds.inputs
	$(call run,voq_top,gds,$(PYTHON_EXE) flow/gds.py)

$(foreach stage,cts final,$(foreach mode,func shift,$(eval $(call report,voq_top,$(stage),$(mode),$(slice_views) flow/backend.tcl))))

build/voq_top/reports/final.func.inputs build/voq_top/reports/final.shift.inputs: $(foreach corner,slow fast,build/voq_top/final/voq_top.$(corner).spef)

# the final layout timed as in the hold round, one mode and corner a session
build/voq_top/final_judge/done: flow/hold_voq_top.tcl build/voq_top/final.odb build/voq_top/final/voq_top.slow.spef
	$(call hold_judges,final,build/voq_top/final/voq_top.slow.spef,build/voq_top/final_judge)
	@touch $@

# the top's abstract and timing views for the chip, from the routed top with
# the slices' views, one corner a session
build/voq_top/abstract.inputs: flow/abstract.tcl flow/backend.tcl flow/settings.tcl build/voq_top/final.odb \
  $(foreach corner,slow fast,build/voq_top/final/voq_top.$(corner).spef) constraints/voq_top.sdc $(slice_views) FORCE
	$(stamp)

$(top_views) &: build/voq_top/abstract.inputs
	@mkdir -p build/voq_top/abstract
	$(call run,voq_top,abstract.lef,env VIEW=lef $(openroad) flow/abstract.tcl)
	$(call run,voq_top,abstract.slow,env VIEW=slow $(openroad) flow/abstract.tcl)
	$(call run,voq_top,abstract.fast,env VIEW=fast $(openroad) flow/abstract.tcl)

# top wires over a slice only north to south on M7
build/voq_top/reports/final.over_slices.txt: flow/over_slices_voq_top.py build/voq_top/final/voq_top.def build/voq_slice/abstract/voq_slice.lef
	python3 $^ | tee $@

top-picture: build/voq_top/final/voq_top.gds
	DESIGN=voq_top $(PYTHON_EXE) flow/picture_gds.py
