# Synthesis of the engine top (ORFS, synthesis only), the four slices as a hardened block
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = dpe_top
export PLATFORM = asap7
export PLATFORM_DIR = $(ROOT)/build/platform/asap7
export WORK_HOME ?= $(ROOT)/build/dpe_top/synth

# Sources. dpe_slice comes from its timing model, which yosys reads as a black box with the slice's ports.
export VERILOG_FILES = $(addprefix $(ROOT)/rtl/,dpe_pkg.sv dpe_icg.sv dpe_sync.sv dpe_sp_ram.sv dpe_intake.sv \
  dpe_fetch.sv dpe_collect.sv dpe_ctl.sv dpe_top.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/dpe_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Tables and the placed slice's views, whose ports are all that synthesis needs
SLICE_VIEWS = $(ROOT)/build/dpe_slice/views_placed
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
  $(SLICE_VIEWS)/dpe_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
  $(SLICE_VIEWS)/dpe_slice_slow.lib

# Hierarchy kept down to the smallest module, so cells carry their unit's name for placement queries
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Flops on RVT from their own library, logic free to take LVT and SLVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Mapping: no full-adder map and no early abc, so the final abc sees whole cones
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
