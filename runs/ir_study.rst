.. Written by scripts/ir_study.tcl. Run it again rather than edit this file.

Static IR drop with the hot shard at each position
==================================================

The top's drop was analysed on build/jhelum_flc/6_final.odb at 1.25 times peak-load power, 146.5 mW or 0.2093 A at 0.70 V (hot shard 44.30 mW, each other shard 12.76 mW, top cells 12.89 mW). It is fed at the 280 VDD and 280 VSS points of signoff/jhelum_flc.sources.toml. The top cells take their power from the top's sign-off run on build/jhelum_flc/6_final.odb.

The shard's own drop (Shard %) is an estimate. It is the drop of the shard's sign-off run on build/flc_shard/6_final.odb, 0.26014% on VDD at clkbuf_1_1__f_clk and 0.19471% on VSS at clkbuf_2_3_0_clk_regs with 22.78 mW, scaled by 1.944 to the hot shard's power. That run counts the SRAMs by their typical-only Liberty view, and the hot shard's load raises them to 5 mW and 3 mW.

The sum adds the worst drop anywhere in the top to the hot shard's own worst drop. A cooler shard has less of its own, so the sum covers it too. The limit is 3% per rail.

======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================
Position Shard     Rail Top mV Top %  Shard % Sum %  Limit Result Cells % Worst instance of the top
======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================
north 1  u_shard0  VDD   12.60  1.800   0.506  2.306   3.0 pass     0.953 u_shard0 (57.9420, 215.7330)
north 1  u_shard0  VSS   11.20  1.600   0.379  1.979   3.0 pass     0.949 u_shard0 (57.9420, 215.4230)
north 2  u_shard1  VDD    7.60  1.086   0.506  1.592   3.0 pass     0.924 u_shard1 (184.9500, 215.7330)
north 2  u_shard1  VSS    8.77  1.253   0.379  1.631   3.0 pass     1.117 u_shard1 (184.9500, 215.4230)
north 3  u_shard2  VDD    7.40  1.057   0.506  1.563   3.0 pass     0.797 u_shard2 (311.9580, 215.7330)
north 3  u_shard2  VSS   12.60  1.800   0.379  2.179   3.0 pass     0.846 u_shard2 (311.9580, 215.4230)
north 4  u_shard3  VDD   13.20  1.886   0.506  2.392   3.0 pass     0.923 u_shard3 (438.9660, 215.7330)
north 4  u_shard3  VSS    9.23  1.319   0.379  1.697   3.0 pass     0.835 u_shard3 (438.9660, 215.4230)
south 1  u_shard4  VDD   13.10  1.871   0.506  2.377   3.0 pass     0.984 u_shard4 (57.9420, 119.0660)
south 1  u_shard4  VSS   11.00  1.571   0.379  1.950   3.0 pass     0.876 u_shard4 (57.9420, 119.3760)
south 2  u_shard5  VDD    8.36  1.194   0.506  1.700   3.0 pass     0.940 u_shard5 (184.9500, 119.0660)
south 2  u_shard5  VSS    8.45  1.207   0.379  1.586   3.0 pass     1.066 u_shard5 (184.9500, 119.3760)
south 3  u_shard6  VDD    8.07  1.153   0.506  1.659   3.0 pass     0.962 u_shard6 (311.9580, 119.0660)
south 3  u_shard6  VSS   12.30  1.757   0.379  2.136   3.0 pass     0.840 u_shard6 (311.9580, 119.3760)
south 4  u_shard7  VDD   13.70  1.957   0.506  2.463   3.0 pass     0.921 u_shard7 (438.9660, 119.0660)
south 4  u_shard7  VSS    8.70  1.243   0.379  1.621   3.0 pass     0.804 u_shard7 (438.9660, 119.3760)
======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================

Cells % is the top's worst drop at one of its own cells.

