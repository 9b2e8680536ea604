add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails, straps up to M7, and the block's supply pins on M8 and M9
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M8 M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.48} -pitch {10.8} -offset {2.0}

# each rail repeats every 10.8 um on M8 and M9, so that a bump's 16 um pad covers a whole M9
# strap of its own rail wherever the bump lands
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {4.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {4.0}

add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M7 M8} -cut_pitch {0.078}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114}

# M5 straps across the macros' M4 supply stripes. The core straps end 1 um above and below each
# macro, inside its 2 um of cut rows, because at 2 um they stopped on the first rail beyond and
# left that rail without vias.
define_pdn_grid -name {macros} -voltage_domains {CORE} -macro \
  -cells {fakeram_256x64 fakeram7_64x256} -orient {R0 R180 MX MY} \
  -halo {2.0 1.0 2.0 1.0}
add_pdn_stripe -grid {macros} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.16} -offset {0.4}
add_pdn_connect -grid {macros} -layers {M4 M5}
add_pdn_connect -grid {macros} -layers {M5 M6}
