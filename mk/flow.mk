# Physical flow through placement

FLOW_THREADS := 8
OPENROAD := openroad -exit -threads $(FLOW_THREADS)
STAMPS := build/stamps
PLATFORM_COPY := build/platform/asap7
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)"

SLICE_RTL := $(addprefix rtl/,dpe_pkg.sv dpe_icg.sv dpe_sync.sv dpe_wbank.sv dpe_parse.sv dpe_copy.sv dpe_window.sv dpe_drain.sv dpe_slice.sv)
TOP_RTL := $(addprefix rtl/,dpe_pkg.sv dpe_icg.sv dpe_sync.sv dpe_sp_ram.sv dpe_intake.sv dpe_fetch.sv dpe_collect.sv dpe_ctl.sv \
  dpe_top.sv)
STAGE_SCRIPTS := flow/scripts/setup.tcl flow/scripts/report.tcl
SLICE_STAGE := $(STAGE_SCRIPTS) flow/dpe_slice/settings.tcl constraints/dpe_slice.func.sdc
TOP_STAGE := $(STAGE_SCRIPTS) flow/dpe_top/settings.tcl constraints/dpe_top.func.sdc constraints/dpe_top.place.sdc
TOP_CLOCKED := $(TOP_STAGE) flow/scripts/corners.tcl
SLICE_CLOCKED := $(SLICE_STAGE) flow/scripts/corners.tcl

# $(call openroad_stage,LEVEL,SCRIPT,LOG NAME)
openroad_stage = mkdir -p build/$(1) && LEVEL=$(1) $(OPENROAD) $(2) > build/$(1)/$(3).log 2>&1 \
  || { tail -20 build/$(1)/$(3).log; false; }

# $(call gds,LEVEL,LEF FILES,CELLS WITHOUT LAYOUT)
# KLayout reads the LEFs by paths relative to the DEF's folder, so the technology file is made for that folder.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_COPY)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS := $(PLATFORM_COPY)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_COPY)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_LEFS := $(CELL_LEFS) $(PLATFORM_COPY)/lef/fakeregfile_64x64.lef
TOP_LEFS := $(CELL_LEFS) $(PLATFORM_COPY)/lef/fakeram7_256x34.lef $(PLATFORM_COPY)/lef/fakeram7_256x32.lef \
  build/dpe_slice/views/dpe_slice.lef
GDS_INPUTS := $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py
gds = python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_COPY)/KLayout/asap7.lyt \
  --output build/$(1)/final.lyt --lef-files $(2) --reference-dir build/$(1) \
  && GDS_ALLOW_EMPTY=$(3) klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/final.def \
  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd layer_map= -rd out_file=build/$(1)/final.gds \
  -rd tech_file=build/$(1)/final.lyt -r $(FLOW_HOME)/util/def2stream.py > build/$(1)/gds.log 2>&1 \
  || { tail -20 build/$(1)/gds.log; false; }

# $(call stage,NAME,INPUT FILES,COMMAND)
# A stage runs only when the hash of its command, its input files and the previous stage's record differs
# from the one it recorded, because dates mean nothing in a fresh checkout. A change so restarts the flow at
# the first stage that sees it.
define stage
	@mkdir -p $(STAMPS)
	@hash=$$({ echo '$(3)'; sha256sum $(2); } | sha256sum | cut -c1-64); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  ( $(3) ) && echo $$hash > $(STAMPS)/$(1); \
	fi
	@test -f $(STAMPS)/$(1)
endef

.PHONY: platform slice-synth slice-floorplan slice-scan slice-pdn slice-gpl slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-views slice-abstract \
        top-synth top-floorplan top-scan top-pdn top-gpl top-place top-cts top-grt-design top-grt top-route top-eco top-final top-views ci-flow

# Platform copy without the withdrawn register file
platform:
	$(call stage,platform,flow/make_platform.sh $(FLOW_HOME)/platforms/asap7/config.mk,flow/make_platform.sh $(PLATFORM_COPY))

# Slice
slice-synth: platform
	$(call stage,slice-synth,$(STAMPS)/platform flow/dpe_slice/config.mk $(SLICE_RTL),\
	  rm -rf build/dpe_slice/synth && mkdir -p build/dpe_slice && TMPDIR=/tmp $(ORFS_MAKE) DESIGN_CONFIG=flow/dpe_slice/config.mk synth \
	  > build/dpe_slice/synth.log 2>&1 && cp build/dpe_slice/synth/results/asap7/dpe_slice/base/1_2_yosys.v build/dpe_slice/synth.v)

slice-floorplan: slice-synth
	$(call stage,slice-floorplan,$(STAMPS)/slice-synth flow/dpe_slice/floorplan.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/dpe_slice/floorplan.tcl,floorplan))

slice-scan: slice-floorplan
	$(call stage,slice-scan,$(STAMPS)/slice-floorplan flow/scripts/scan_swap.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/scripts/scan_swap.tcl,scan))

slice-pdn: slice-scan
	$(call stage,slice-pdn,$(STAMPS)/slice-scan flow/dpe_slice/pdn.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/dpe_slice/pdn.tcl,pdn))

slice-gpl: slice-pdn
	$(call stage,slice-gpl,$(STAMPS)/slice-pdn flow/scripts/gpl.tcl flow/scripts/scan_stitch.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/scripts/gpl.tcl,gpl))

slice-place: slice-gpl
	$(call stage,slice-place,$(STAMPS)/slice-gpl flow/scripts/place.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/scripts/place.tcl,place))

slice-cts: slice-place
	$(call stage,slice-cts,$(STAMPS)/slice-place flow/dpe_slice/cts.tcl flow/scripts/clock.tcl $(SLICE_CLOCKED),\
	  $(call openroad_stage,dpe_slice,flow/dpe_slice/cts.tcl,cts))

slice-grt: slice-cts
	$(call stage,slice-grt,$(STAMPS)/slice-cts flow/scripts/grt.tcl $(SLICE_CLOCKED),\
	  $(call openroad_stage,dpe_slice,flow/scripts/grt.tcl,grt))

slice-route: slice-grt
	$(call stage,slice-route,$(STAMPS)/slice-grt flow/scripts/route.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/scripts/route.tcl,route))

# Repair on extracted parasitics, and routing of the nets it touched
slice-eco: slice-route
	$(call stage,slice-eco,$(STAMPS)/slice-route flow/scripts/eco.tcl flow/scripts/eco_apply.tcl $(SLICE_CLOCKED),\
	  $(call openroad_stage,dpe_slice,flow/scripts/eco.tcl,eco) \
	  && $(call openroad_stage,dpe_slice,flow/scripts/eco_apply.tcl,eco_apply))

slice-final: slice-eco
	$(call stage,slice-final,$(STAMPS)/slice-eco flow/scripts/final.tcl $(SLICE_CLOCKED) $(GDS_INPUTS),\
	  $(call openroad_stage,dpe_slice,flow/scripts/final.tcl,final) && $(call gds,dpe_slice,$(SLICE_LEFS),fakeregfile.*))

# Hand-off views of the routed slice, read by the top: one session a corner
slice-views: slice-final
	$(call stage,slice-views,$(STAMPS)/slice-final flow/scripts/views.tcl $(SLICE_CLOCKED),\
	  rm -rf build/dpe_slice/views && for corner in slow typical fast; do \
	    export CORNER=$$corner; $(call openroad_stage,dpe_slice,flow/scripts/views.tcl,views_$$corner) || exit 1; done)

# Views of the placed slice, enough for the top's synthesis and early checks: one session a corner
slice-abstract: slice-place
	$(call stage,slice-abstract,$(STAMPS)/slice-place flow/scripts/views_placed.tcl $(SLICE_CLOCKED),\
	  rm -rf build/dpe_slice/views_placed && for corner in slow typical fast; do \
	    export CORNER=$$corner; $(call openroad_stage,dpe_slice,flow/scripts/views_placed.tcl,views_placed_$$corner) || exit 1; done)

# Top, with the slice as a hardened block: synthesized against the placed slice, laid out with the routed one.
# The top's stages hash the slice views that they read, not the slice's stage records, so a slice rebuilt to the
# same views leaves the top as it is.
SLICE_PLACED_VIEWS := $(addprefix build/dpe_slice/views_placed/,dpe_slice.lef dpe_slice_slow.lib)
SLICE_VIEWS := $(addprefix build/dpe_slice/views/,dpe_slice.lef dpe_slice_slow.lib dpe_slice_typical.lib \
  dpe_slice_fast.lib dpe_slice_slow.latency)
top-synth: platform slice-abstract
	$(call stage,top-synth,$(STAMPS)/platform $(SLICE_PLACED_VIEWS) flow/dpe_top/config.mk $(TOP_RTL),\
	  rm -rf build/dpe_top/synth && mkdir -p build/dpe_top && TMPDIR=/tmp $(ORFS_MAKE) DESIGN_CONFIG=flow/dpe_top/config.mk synth \
	  > build/dpe_top/synth.log 2>&1 && cp build/dpe_top/synth/results/asap7/dpe_top/base/1_2_yosys.v build/dpe_top/synth.v)

top-floorplan: top-synth slice-views
	$(call stage,top-floorplan,$(STAMPS)/top-synth $(SLICE_VIEWS) flow/dpe_top/floorplan.tcl $(TOP_STAGE),\
	  $(call openroad_stage,dpe_top,flow/dpe_top/floorplan.tcl,floorplan))

top-scan: top-floorplan
	$(call stage,top-scan,$(STAMPS)/top-floorplan flow/scripts/scan_swap.tcl $(TOP_STAGE),\
	  $(call openroad_stage,dpe_top,flow/scripts/scan_swap.tcl,scan))

top-pdn: top-scan
	$(call stage,top-pdn,$(STAMPS)/top-scan flow/dpe_top/pdn.tcl $(TOP_STAGE),\
	  $(call openroad_stage,dpe_top,flow/dpe_top/pdn.tcl,pdn))

top-gpl: top-pdn
	$(call stage,top-gpl,$(STAMPS)/top-pdn flow/scripts/gpl.tcl flow/scripts/scan_stitch.tcl $(TOP_STAGE),\
	  $(call openroad_stage,dpe_top,flow/scripts/gpl.tcl,gpl))

top-place: top-gpl
	$(call stage,top-place,$(STAMPS)/top-gpl flow/scripts/place.tcl $(TOP_STAGE),\
	  $(call openroad_stage,dpe_top,flow/scripts/place.tcl,place))

top-cts: top-place
	$(call stage,top-cts,$(STAMPS)/top-place $(SLICE_VIEWS) build/dpe_slice/views/dpe_slice_slow.ports flow/dpe_top/cts.tcl flow/scripts/clock.tcl $(TOP_CLOCKED),\
	  $(call openroad_stage,dpe_top,flow/dpe_top/cts.tcl,cts))

# The top's slew repair runs on placement parasitics in a session of its own (flow/dpe_top/grt_design.tcl says why),
# kept as a stage of its own so that a failed global route starts again from its database
top-grt-design: top-cts
	$(call stage,top-grt-design,$(STAMPS)/top-cts flow/dpe_top/grt_design.tcl $(TOP_CLOCKED),\
	  $(call openroad_stage,dpe_top,flow/dpe_top/grt_design.tcl,grt_design))

top-grt: top-grt-design
	$(call stage,top-grt,$(STAMPS)/top-grt-design flow/scripts/grt.tcl $(TOP_CLOCKED),\
	  export GRT_SOURCE=grt_design && $(call openroad_stage,dpe_top,flow/scripts/grt.tcl,grt))

top-route: top-grt
	$(call stage,top-route,$(STAMPS)/top-grt flow/scripts/route.tcl $(TOP_STAGE),\
	  $(call openroad_stage,dpe_top,flow/scripts/route.tcl,route))

# The flat-timing ECO times the top with the slices' own netlist and parasitics (eco_flat.tcl, in sta), in one
# session for each mode
top-eco: top-route
	$(call stage,top-eco,$(STAMPS)/top-route flow/scripts/eco.tcl flow/dpe_top/eco_scan.tcl flow/scripts/eco_hold.tcl \
	  flow/dpe_top/eco_flat.tcl flow/dpe_top/eco_flat_join.tcl build/dpe_slice/final.v build/dpe_slice/final.spef \
	  flow/scripts/eco_apply.tcl constraints/dpe_top.shift.sdc $(TOP_CLOCKED),\
	  export ECO_SOURCE=route \
	  && $(call openroad_stage,dpe_top,flow/scripts/eco.tcl,eco) \
	  && $(call openroad_stage,dpe_top,flow/dpe_top/eco_scan.tcl,eco_scan) \
	  && for mode in func shift; do \
	       ECO_FLAT_MODE=$$mode sta -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/dpe_top/eco_flat.tcl < /dev/null \
	         > build/dpe_top/eco_flat_$$mode.log 2>&1 || { tail -20 build/dpe_top/eco_flat_$$mode.log; exit 1; }; done \
	  && $(call openroad_stage,dpe_top,flow/dpe_top/eco_flat_join.tcl,eco_flat_join) \
	  && $(call openroad_stage,dpe_top,flow/scripts/eco_hold.tcl,eco_hold) \
	  && $(call openroad_stage,dpe_top,flow/scripts/eco_apply.tcl,eco_apply))

# The slices' GDS goes in whole; the tables and the slices' banks have no layout in the kit
top-final: top-eco
	$(call stage,top-final,$(STAMPS)/top-eco build/dpe_slice/final.gds flow/scripts/final.tcl $(TOP_CLOCKED) $(GDS_INPUTS),\
	  $(call openroad_stage,dpe_top,flow/scripts/final.tcl,final) \
	  && $(call gds,dpe_top,$(TOP_LEFS),fake.*,build/dpe_slice/final.gds))

top-views: top-final
	$(call stage,top-views,$(STAMPS)/top-final flow/scripts/views.tcl $(TOP_CLOCKED),\
	  rm -rf build/dpe_top/views && for corner in slow typical fast; do \
	    export CORNER=$$corner; $(call openroad_stage,dpe_top,flow/scripts/views.tcl,views_$$corner) || exit 1; done)

# Landing check: the slice through global placement, then its constraints, macros and supplies
ci-flow: slice-gpl
	$(call openroad_stage,dpe_slice,flow/scripts/ci_check.tcl,ci_check)
	@tail -1 build/dpe_slice/ci_check.log

# Bump feed points of the top's sign-off configuration, from its grid
.PHONY: bump-grid
bump-grid:
	openroad -exit -no_splash flow/dpe_top/bumps.tcl
