# lane_tile synthesis in OpenROAD-flow-scripts
project_root := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = lane_tile
export PLATFORM = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(project_root)/rtl/fx_pkg.sv \
                       $(sort $(wildcard $(project_root)/rtl/lane_*.sv)) \
                       $(project_root)/rtl/fx_clock_gate.sv
export SDC_FILE = $(project_root)/constraints/lane_tile.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# Our own script adds clock gates for the enable registers ahead of flop
# mapping, which the stock script never does.
export SYNTH_SCRIPT = $(project_root)/flow/synth.tcl

# Map at the slow corner with all three threshold flavours. LVT comes first,
# so flops, tie cells and buffers take it.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# ABC maps with its speed script, which closed the multipliers at this
# clock where the area script and the kit's adder cells did not.
export ABC_AREA = 0
