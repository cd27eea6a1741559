# Power grid of chan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells: M1 and M2 rails, M5 and M6 straps, M7 straps as the
# block's supply pins. The SoC's M8 straps cross the M7 straps, VSS's on the
# block's south edge and every 30 um, VDD's half way between, so the M7
# straps run to the die's edge to meet the first VSS strap.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 and M6 pitch is the grade's PDN_STRAP_PITCH.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_STRAP_PITCH) -offset 0.513
# The M7 pitch is PDN_PIN_STRAP_PITCH, with VSS half way between the VDD straps.
set pin_pitch $::env(PDN_PIN_STRAP_PITCH)
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {$pin_pitch / 2 - 0.544}] -pitch $pin_pitch -offset 2.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAMs: the SRAMs draw most of the block's power (102 of 134 mW in run 05)
# through their M4 supply bars, and one core M5 strap of each supply across a
# register file dropped up to 30 mV there. Each SRAM gets M5 straps of its
# own, five times as dense (PDN_SRAM_STRAP_PITCH), joined to the core's M6
# straps. A halo of 1 um leaves the rails beside an SRAM under the core's M5
# straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} \
    -cells {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(PDN_SRAM_STRAP_PITCH) -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
