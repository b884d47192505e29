# Each line connects one pin of a cell to a net: the spares of release 2.0's top take on the
# change, and the released gates that read a changed signal move to the spare that now drives it.
# Nets named eco2_* are new. Everything else is release 2.0's netlist.
set eco_edits {
  spare_2_14 A  _038961_              spare_2_14 B  _038958_              spare_2_14 Y  eco2_decode_upper_n
  spare_2_15 A  _013610_              spare_2_15 B  _013612_              spare_2_15 Y  eco2_decode_lower_n
  spare_2_26 A  eco2_decode_upper_n   spare_2_26 B  eco2_decode_lower_n   spare_2_26 Y  eco2_decode_other
  spare_2_32 A1 eco2_decode_other     spare_2_32 A2 _039157_              spare_2_32 B  _039155_
  spare_2_32 Y  eco2_address5_n
  _072751_   B  eco2_address5_n       _072757_   A  eco2_address5_n

  spare_3_0  A  _014086_              spare_3_0  Y  eco2_net_control
  spare_3_2  A  eco2_net_control      spare_3_2  Y  eco2_net_control_n
  spare_2_22 A  _040180_              spare_2_22 B  eco2_net_control      spare_2_22 Y  eco2_hold_write
  spare_2_23 A  _040180_              spare_2_23 B  eco2_net_control_n    spare_2_23 Y  eco2_cluster_write
  spare_2_27 A  _040182_              spare_2_27 B  eco2_hold_write       spare_2_27 Y  eco2_cluster_keep
  _073972_   A1 eco2_cluster_write    _073975_   A1 eco2_cluster_write    _073978_   A1 eco2_cluster_write
  _073981_   A1 eco2_cluster_write    _073984_   A1 eco2_cluster_write
  _073972_   B2 eco2_cluster_keep     _073975_   B2 eco2_cluster_keep     _073978_   B2 eco2_cluster_keep
  _073981_   B2 eco2_cluster_keep     _073984_   B2 eco2_cluster_keep

  spare_2_33 A1 eco2_hold_write       spare_2_33 A2 eco2_hold_n           spare_2_33 B  net8428
  spare_2_33 Y  eco2_hold_keep
  spare_2_34 A1 eco2_hold_write       spare_2_34 A2 _040181_              spare_2_34 B  eco2_hold_keep
  spare_2_34 Y  eco2_hold_next
  spare_2_38 D  eco2_hold_next        spare_2_38 CLK clknet_leaf_8_clk_trunk001_out_leaf_out
  spare_2_38 SE net7871               spare_2_38 SI _014071_              spare_2_38 QN eco2_hold_n
  {u_ring_client.cluster_id[2]$_SDFFE_PP0P_} SI eco2_hold_n

  spare_3_22 A  eco2_net_control_n    spare_3_22 B  _014071_              spare_3_22 Y  eco2_read0_cluster
  spare_3_34 A1 eco2_net_control      spare_3_34 A2 eco2_hold_n           spare_3_34 B  eco2_read0_cluster
  spare_3_34 Y  eco2_read0_n
  spare_3_18 A  eco2_net_control      spare_3_18 B  _014072_              spare_3_18 Y  eco2_read1_cluster
  spare_3_30 A1 eco2_net_control      spare_3_30 A2 eco2_waiting          spare_3_30 B  eco2_read1_cluster
  spare_3_30 Y  eco2_read1_n
  spare_3_26 A  eco2_net_control      spare_3_26 B  _014073_              spare_3_26 Y  eco2_read2_n
  spare_3_27 A  eco2_net_control      spare_3_27 B  _014074_              spare_3_27 Y  eco2_read3_n
  spare_3_28 A  eco2_net_control      spare_3_28 B  net3200               spare_3_28 Y  eco2_read4_n
  _073446_   C2 eco2_read0_n          _073457_   C2 eco2_read1_n          _073464_   C2 eco2_read2_n
  _073470_   C2 eco2_read3_n          _073476_   C2 eco2_read4_n

  spare_3_1  A  eco2_hold_n           spare_3_1  Y  eco2_hold_159
  spare_4_0  A  eco2_hold_159         spare_4_0  Y  eco2_hold_204_n
  spare_5_0  A  eco2_hold_204_n       spare_5_0  Y  eco2_hold_251
  spare_5_26 A  _022914_              spare_5_26 B  eco2_hold_251         spare_5_26 Y  eco2_events_none
  rebuffer7040 A eco2_events_none

  spare_5_1  A  _022914_              spare_5_1  Y  eco2_waiting_251
  spare_4_1  A  eco2_waiting_251      spare_4_1  Y  eco2_waiting_204_n
  spare_3_3  A  eco2_waiting_204_n    spare_3_3  Y  eco2_waiting
}
