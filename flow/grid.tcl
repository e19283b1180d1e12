# Power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "lpm_pipe"} {

  # Partition: rails on M1 and M2, straps on M5 and M6; the M6 straps are
  # the supply pins that the top reaches through M7.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memories: their M4 supply bars meet the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
  add_pdn_connect -grid memories -layers {M4 M5}

} else {

  # Top: rails on M1 and M2, M5 and M6 straps as in the partition, M7
  # straps over the whole die, and a mesh of M8 and M9. A via stack from
  # M5 straight to M8 leaves M6 and M7 pads as tall as an M8 strap, which
  # break the deck's M6 width and V7 enclosure rules, so every layer from
  # M5 up carries straps of its own. The partitions obstruct M5 and M6, so
  # those straps stop at their edges.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  # Sign-off draws each partition's current into its M6 pins at the
  # partition's centre line (x = 132.405 um in u_pipe0), so one M7 pair
  # straddles that line in every partition: the partition pitch is 24 of
  # these straps. At 1.36 um from the line, the M6 pin between took about
  # 12 mV of the 22 mV that the partitions dropped.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.748 -offset 1.533
  # M8 and M9 carry the four partitions' current from the bumps, about
  # 0.4 ohm a square each: at 21.6 um a pair the top dropped 12.7 %. M9
  # carries power alone, so each rail takes near a third of it, at the
  # 1.0 um that wide M9 needs between straps. M8 lies on the
  # top's M7 signals: a third of it for each rail added so much load there
  # that the error flags missed setup by 150 ps on global routes, so it
  # takes half the pitch it had.
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 5.6 -offset 2.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  # The cut pitches keep the V6 and V8 cuts at the deck's spacing.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: the core's M7 straps land on their M6 supply pins.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [list $partition_master] -halo 0
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  # result tables: M4 supply bars meet the M5 straps
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo $macro_halo
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen
