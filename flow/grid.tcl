# ===========================================================================
# grid.tcl : well taps and power grid
# ===========================================================================

set previous pins
source $::env(FLOW_DIR)/load.tcl

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------

# Rows within the halo of a macro are cut, which keeps the halo free of
# cells.
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Followpins on M1 and M2, straps on M5 and M6 over the whole core, and M7
# straps that are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces V6 cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The core's M5 and M6 straps run over every macro. The macro grid adds the
# vias from M5 down to the macro's M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db $::env(FLOW_BUILD)/grid.odb
