# ============================================================
# pdn.tcl  Engine power grid, M1 to M5
# ============================================================

source [file join [file dirname [info script]] .. common setup.tcl]
read_db [file join $build_dir macros.odb]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Core grid
# ------------------------------------------------------------
# The M5 straps are the engine's supply pins. The top reaches them from
# M8 through via stacks whose M7 pad must miss the top's reserved M7
# tracks, which repeat every 0.256 um from x = 0.016 um. Every strap is
# therefore 0.12 um wide, the narrowest strap width above the minimum,
# and centred between two reserved tracks, on a pitch of 20 reserved
# tracks (5.12 um). Every macro, 8.36 um wide or more, is crossed by at
# least one strap of each supply.
set block      [ord::get_db_block]
set core_x0    [expr {[[$block getCoreArea] xMin] / 1000.0}]
set m5_width   0.12
set m5_pitch   5.12
set m5_centre  [expr {0.016 + 0.128}]
set m5_offset  [expr {$m5_centre + ceil(($core_x0 - $m5_centre) / 0.256) * 0.256 - $core_x0}]

# There are no M4 straps in the core. An M4 strap of either net blocks
# the M2 to M5 via stacks of the rails beside it, and pdngen then leaves
# rails unconnected in the channels between macros (PDN-0179). M4 is
# kept for signals and for access to the macros' pins.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset $m5_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ------------------------------------------------------------
# SRAM macros
# ------------------------------------------------------------
# The macros' supply pins are M4 bars across their full width. The core
# grid's M5 straps pass over every macro and drop onto them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_macros \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_supplies

write_db [file join $build_dir pdn.odb]
