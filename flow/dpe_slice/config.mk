# Synthesis of the decode slice (ORFS, synthesis only)
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = dpe_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(ROOT)/build/platform/asap7
export WORK_HOME ?= $(ROOT)/build/dpe_slice/synth

# Sources
export VERILOG_FILES = $(addprefix $(ROOT)/rtl/,dpe_pkg.sv dpe_icg.sv dpe_sync.sv dpe_wbank.sv \
  dpe_parse.sv dpe_copy.sv dpe_window.sv dpe_drain.sv dpe_slice.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(ROOT)/constraints/dpe_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1176

# Window banks
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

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
