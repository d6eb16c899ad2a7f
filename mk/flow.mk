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
TOP_STAGE := $(STAGE_SCRIPTS) flow/dpe_top/settings.tcl constraints/dpe_top.func.sdc

# $(call openroad_stage,LEVEL,SCRIPT,LOG NAME)
openroad_stage = mkdir -p build/$(1) && LEVEL=$(1) $(OPENROAD) $(2) > build/$(1)/$(3).log 2>&1 \
  || { tail -20 build/$(1)/$(3).log; false; }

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

.PHONY: platform slice-synth slice-floorplan slice-scan slice-pdn slice-gpl slice-place slice-views \
        top-synth top-floorplan top-scan top-pdn top-gpl top-place ci-flow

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

# Abstract and slow-corner timing model of the placed slice, read by the top
slice-views: slice-place
	$(call stage,slice-views,$(STAMPS)/slice-place flow/scripts/views.tcl $(SLICE_STAGE),\
	  $(call openroad_stage,dpe_slice,flow/scripts/views.tcl,views))

# Top, with the slice as a hardened block
top-synth: platform slice-views
	$(call stage,top-synth,$(STAMPS)/platform $(STAMPS)/slice-views flow/dpe_top/config.mk $(TOP_RTL),\
	  rm -rf build/dpe_top/synth && mkdir -p build/dpe_top && TMPDIR=/tmp $(ORFS_MAKE) DESIGN_CONFIG=flow/dpe_top/config.mk synth \
	  > build/dpe_top/synth.log 2>&1 && cp build/dpe_top/synth/results/asap7/dpe_top/base/1_2_yosys.v build/dpe_top/synth.v)

top-floorplan: top-synth
	$(call stage,top-floorplan,$(STAMPS)/top-synth flow/dpe_top/floorplan.tcl $(TOP_STAGE),\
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

# Landing check: the slice through global placement, then its constraints, macros and supplies
ci-flow: slice-gpl
	$(call openroad_stage,dpe_slice,flow/scripts/ci_check.tcl,ci_check)
	@tail -1 build/dpe_slice/ci_check.log
