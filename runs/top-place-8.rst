top-place-8
===========

The top placed on commit eb9488c from a clean build folder (``make top-place``, 8 threads,
on the rebuilt slice's abstract), then ``make top-units``. Placement gave the same figures
as CI run ci-9cbf2b0: 85% of the rows, worst setup slack -389.4 ps and TNS -579.0 ns with
estimated wires. The worst path of each unit, from build/top/place_units.txt:

::

   unit                      worst ps    ends     TNS ns  worst path: start, end, logic/buffer/wire ps, distance um
   u_rx_dematch                -389.4    4388     -406.9  u_rx_dematch.last_beat$_DFFE_PP_/CLK -> u_rx_dematch.count_after[0]$_DFFE_PP_/D, 768.3/140.7/70
   u_desc                      -347.4     198      -21.2  u_desc.u_calc.product[1]$_DFFE_PP_/CLK -> u_desc.u_calc.product[16]$_DFFE_PP_/D, 840.8/0.0/42.5
   u_rx_deliver                -304.1     581      -70.1  u_rx_deliver.reported[52]$_SDFF_PP0_/CLK -> u_rx_deliver.balance[181]$_SDFF_PP0_/D, 787.6/0.0/6
   u_tx_match                  -303.1     550      -59.0  u_tx_match.u_divide.held_divisor[1]$_DFFE_PP_/CLK -> u_tx_match.u_divide.remainder[1]$_DFFE_PP_
   u_desc gates                -287.2      10       -2.2  u_desc.u_calc.remainder[0]$_DFFE_PP_/CLK -> clockgate$_4514/ENA, 823.1/0.0/26.2, 1.50
   port spill_valid            -287.2       1       -0.3  u_link.spill_valid$_SDFF_PP0_/CLK -> spill_valid, 15.0/157.9/354.3, 448.41
   port spill_up               -265.4       1       -0.3  u_link.spill_up$_SDFF_PP0_/CLK -> spill_up, 13.2/176.2/327.2, 513.55
   u_link                      -224.5      37       -1.9  u_link.spill_data_q[4]$_DFF_P_/CLK -> u_link.spill_data[4]$_DFF_P_/D, 25.5/329.5/315.3, 386.82
   g_slice[1].u_port           -181.3      89       -3.9  u_link.fill_peer_up_q$_SDFF_PP0_/CLK -> g_slice[1].u_port.edge_middle_write_held[3]$_SDFF_PP0_/
   u_rx_dematch gates          -141.8     234       -9.8  u_rx_dematch.order_hold$_SDFFE_PP0P_/CLK -> clockgate$_3354/ENA, 384.5/261.2/55.4, 163.86
   port fill_credit            -139.1       1       -0.1  g_gate[0].u_gate.g_stage[0].g_clear.u_flop/CLK -> fill_credit, 15.8/162.8/226.7, 316.98
   u_tx_match gates            -126.3      54       -2.6  u_tx_match.g_cursor[7].u_cursor.left[2]$_SDFFE_PP0P_/CLK -> clockgate$_120/ENA, 502.8/77.7/75.0
   port fill_up                -123.7       1       -0.1  g_gate[0].u_gate.g_stage[0].g_clear.u_flop/CLK -> fill_up, 15.8/158.8/215.2, 317.62
   g_slice[0].u_port           -107.6       7       -0.3  u_link.fill_peer_up_q$_SDFF_PP0_/CLK -> g_slice[0].u_port.middle_write_credits[3]$_SDFF_PP0_/D,
   u_tx_write                   -77.2       1       -0.1  enc_tvalid -> u_tx_write.enc_tready$_SDFF_PP0_/D, 207.1/109.4/94.2, 76.07
   g_slice[2].u_port            -48.3       3       -0.1  u_link.fill_peer_up_q$_SDFF_PP0_/CLK -> g_slice[2].u_port.edge_middle_write_held[3]$_SDFF_PP0_/
   g_slice[3].u_port            -26.9       1       -0.0  u_link.fill_peer_up_q$_SDFF_PP0_/CLK -> g_slice[3].u_port.middle_write_credits[3]$_SDFF_PP0_/D,
   port dm_tready               -20.0       1       -0.0  u_rx_dematch.u_input.in_ready$_SDFF_PP0_/CLK -> dm_tready, 47.5/109.5/130.5, 169.54
   port dec_tuser               -16.4       3       -0.0  u_rx_deliver.dec_tuser[5]$_DFFE_PP_/CLK -> dec_tuser[5], 17.5/210.8/109.8, 255.05

Diagnosis
---------

Most of the worst paths are logic, not wire: the dematcher's beat-end count (768 ps of
logic), the descriptor unit's product (841 ps), the delivery engine's slot balance
(788 ps) and the rate matcher's divider step (802 ps). Each needs a pipeline stage or a
narrower step in the RTL. The spill and fill ports lose 290 ps to wire between the link's
registers and the north pins, and the slice ports' credit logic fans out from one
``fill_peer_up`` register. None of these was changed in this run.

Cells by unit
-------------

The unit count (``tools/unit_cells.tcl``, units kept, inferred clock gates) on the same
RTL gives 141,124 cells: dematcher 50,687 (6,867 flops), rate matcher 37,042, delivery
engine 13,505, descriptor unit 11,157, link 9,630, slice ports 15,200 (four), encoder write
engine 2,785, APB 816 and context table 260.
