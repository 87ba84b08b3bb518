#!/usr/bin/env python3
"""Write the netlist of the stage delay session: for each cell, two copies in a row"""

import sys

CELLS = ["BUFx16f_ASAP7_75t_L", "BUFx12_ASAP7_75t_L", "BUFx8_ASAP7_75t_L", "BUFx4_ASAP7_75t_L",
         "BUFx2_ASAP7_75t_L", "BUFx4_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "HB1xp67_ASAP7_75t_R",
         "HB2xp67_ASAP7_75t_R", "HB4xp67_ASAP7_75t_R", "BUFx4_ASAP7_75t_SL", "BUFx16f_ASAP7_75t_SL"]

# Each row: a BUFx8 driver, the cell twice, and a BUFx8 load, so that the
# second copy is timed with the first one's edge and one copy's load.
lines = ["module stages(input a, output y);"]
for index, cell in enumerate(CELLS):
    lines.append(f"  wire n{index}_0, n{index}_1, n{index}_2, n{index}_3;")
    lines.append(f"  BUFx8_ASAP7_75t_L d{index} (.A(a), .Y(n{index}_0));")
    lines.append(f"  {cell} s{index}a (.A(n{index}_0), .Y(n{index}_1));")
    lines.append(f"  {cell} s{index}b (.A(n{index}_1), .Y(n{index}_2));")
    lines.append(f"  BUFx8_ASAP7_75t_L e{index} (.A(n{index}_2), .Y(n{index}_3));")
lines.append("  assign y = n0_3;")
lines.append("endmodule")
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
open(sys.argv[2], "w").write(" ".join(CELLS) + "\n")
