.. Written by scripts/ir_study.tcl. Run it again rather than edit this file.

Static IR drop with the hot shard at each position
==================================================

The top's drop was analysed on build/jhelum_flc/6_final.odb at 1.25 times peak-load power, 146.8 mW or 0.2098 A at 0.70 V (hot shard 44.58 mW, each other shard 12.76 mW, top cells 12.93 mW). It is fed at the 280 VDD and 280 VSS points of signoff/jhelum_flc.sources.toml. The top cells take their power from the top's sign-off run on build/jhelum_flc/6_final.odb.

The shard's own drop (Shard %) is an estimate. It is the drop of the shard's sign-off run on build/flc_shard/6_final.odb, 0.26014% on VDD at clkbuf_1_1__f_clk and 0.19471% on VSS at clkbuf_2_3_0_clk_regs with 35.66 mW, scaled by 1.250 to the hot shard's power. That run counts each SRAM at its typical-only Liberty power with the configuration's power.macro_mw added, at least 5 mW (256x128) and 3 mW (256x64).

The sum adds the worst drop anywhere in the top to the hot shard's own worst drop. A cooler shard has less of its own, so the sum covers it too. The limit is 3% per rail.

======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================
Position Shard     Rail Top mV Top %  Shard % Sum %  Limit Result Cells % Worst instance of the top
======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================
north 1  u_shard0  VDD   12.60  1.800   0.325  2.125   3.0 pass     0.959 u_shard0 (57.9420, 215.7330)
north 1  u_shard0  VSS   11.20  1.600   0.243  1.843   3.0 pass     0.945 u_shard0 (57.9420, 215.4230)
north 2  u_shard1  VDD    7.63  1.090   0.325  1.415   3.0 pass     0.961 u_shard1 (184.9500, 215.7330)
north 2  u_shard1  VSS    8.82  1.260   0.243  1.503   3.0 pass     1.151 u_shard1 (184.9500, 215.4230)
north 3  u_shard2  VDD    7.44  1.063   0.325  1.388   3.0 pass     0.833 u_shard2 (311.9580, 215.7330)
north 3  u_shard2  VSS   12.70  1.814   0.243  2.058   3.0 pass     0.877 u_shard2 (311.9580, 215.4230)
north 4  u_shard3  VDD   13.20  1.886   0.325  2.211   3.0 pass     0.893 u_shard3 (438.9660, 215.7330)
north 4  u_shard3  VSS    9.28  1.326   0.243  1.569   3.0 pass     0.871 u_shard3 (438.9660, 215.4230)
south 1  u_shard4  VDD   13.20  1.886   0.325  2.211   3.0 pass     0.983 u_shard4 (57.9420, 119.0660)
south 1  u_shard4  VSS   11.00  1.571   0.243  1.815   3.0 pass     0.871 u_shard4 (57.9420, 119.3760)
south 2  u_shard5  VDD    8.41  1.201   0.325  1.527   3.0 pass     0.977 u_shard5 (184.9500, 119.0660)
south 2  u_shard5  VSS    8.52  1.217   0.243  1.461   3.0 pass     1.059 u_shard5 (184.9500, 119.3760)
south 3  u_shard6  VDD    8.12  1.160   0.325  1.485   3.0 pass     1.021 u_shard6 (311.9580, 119.0660)
south 3  u_shard6  VSS   12.40  1.771   0.243  2.015   3.0 pass     0.848 u_shard6 (311.9580, 119.3760)
south 4  u_shard7  VDD   13.80  1.971   0.325  2.297   3.0 pass     0.918 u_shard7 (438.9660, 119.0660)
south 4  u_shard7  VSS    8.76  1.251   0.243  1.495   3.0 pass     0.831 u_shard7 (438.9660, 119.3760)
======== ========= ==== ====== ====== ======= ====== ===== ====== ======= ========================================

Cells % is the top's worst drop at one of its own cells.

