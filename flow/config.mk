# ===========================================================================
# config.mk : flow settings of the mapper, by stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

KGMP_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = kelowna_gmp
export DESIGN_NICKNAME = kelowna_gmp
export PLATFORM        = asap7
export NUM_CLIENTS    ?= 8

# The package comes first because every unit imports it.
export VERILOG_FILES      ?= $(KGMP_ROOT)/rtl/kgmp_pkg.sv \
                             $(filter-out %/kgmp_pkg.sv,$(sort $(wildcard $(KGMP_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS  = NUM_CLIENTS $(NUM_CLIENTS)
export SDC_FILE            = $(KGMP_ROOT)/constraints/kelowna_gmp_flow.sdc

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

KGMP_MACROS = fakeregfile_64x64 fakeram_256x128 fakeram7_64x28 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach m,$(KGMP_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(KGMP_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# The register files ship no layout, so the merge takes them as empty cells.
export GDS_ALLOW_EMPTY = fake.*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Map for 1 GHz at the slow corner: slow libraries, no stock adder map, the
# structural adders of the fine mapping, and all three Vt flavours for ABC.
# The first flavour also gives the flops and clock cells.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(KGMP_ROOT)/flow/synth.tcl

# Yosys runs some passes (opt_clean among them) on a pool of threads, and
# with more than one thread the netlist differs from run to run: which of
# two equal cells survives, and so the internal net numbers. With one
# thread two runs side by side give the same netlist byte for byte (run
# R16), for about one more minute of synthesis. Runs in other folders
# also differed, through submod's port order (R16, section 6), which the
# mapping script now fixes.
export YOSYS_MAX_THREADS      = 1

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after this
# file is read, so the flow passes this list on make's command line.
KGMP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Clock gates on enabled register banks, by unit and clock port. Only the
# shared clk_core logic and hclk are listed: client branches and clk_cli
# already have their root gate, and a second gate in series would push
# insertion delay past its limit.
export SYNTH_GATE_CELL    = ICGx1_ASAP7_75t_L
export SYNTH_GATE_MIN     = 4
export SYNTH_GATED_BANKS  = kgmp_buffer_manager   clk \
                            kgmp_packet_buffers   clk \
                            kgmp_descriptor_queue clk \
                            kgmp_scheduler        clk \
                            kgmp_encapsulator     clk \
                            kgmp_frame_builder    clk \
                            kgmp_staging          clk \
                            kgmp_gmp_engine       clk \
                            kgmp_crossbar         clk \
                            kgmp_cdc_fifo         rd_clk \
                            kgmp_ahb_regs         ahb_clk \
                            kgmp_ahb_regs         core_clk \
                            kgmp_ahb_core_side    clk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline is that of the frozen netlist at 52% utilization, in whole
# sites and rows. Utilization and aspect remain the planned figures that
# the floorplan check holds the core to.
export CORE_UTILIZATION = 52
export CORE_ASPECT      = 1.5
export CORE_WIDTH       = 258.498
export CORE_HEIGHT      = 172.260
export CORE_MARGIN      = 2.16

# ---------------------------------------------------------------------------
# Macros and pins
# ---------------------------------------------------------------------------

export MACRO_HALO     = 2.0
export MACRO_CHANNEL  = 13.0
export IO_LAYER_H     = M4
export IO_LAYER_V     = M5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export TAP_DISTANCE      = 25
