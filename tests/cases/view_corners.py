#!/usr/bin/env python3
"""Liberty views of one small block at the slow, typical and fast corners.

With --fault fast_as_slow the fast view carries the slow view's delays, as
write_timing_model gives with several corners loaded.
"""

import argparse
import os

# clock tree path (min, max) and clock to output per corner, in ps
DELAYS = {"slow": (190.0, 260.0, 320.0), "typical": (150.0, 210.0, 240.0), "fast": (125.0, 180.0, 195.0)}
LOADS = "1.44000, 5.76000, 23.04000"


def view(level, corner, delays):
    tree_min, tree_max, output = delays
    table = ",".join(f"{output + 6.0 * step:.5f}" for step in range(3))
    return f"""library ({level}_{corner}) {{
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {{
    variable_1 : total_output_net_capacitance;
    index_1("{LOADS}");
  }}
  cell ("{level}") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {{
          values("{tree_min:.5f}");
        }}
        cell_fall(scalar) {{
          values("{tree_min + 10.0:.5f}");
        }}
      }}
      timing() {{
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {{
          values("{tree_max:.5f}");
        }}
        cell_fall(scalar) {{
          values("{tree_max + 10.0:.5f}");
        }}
      }}
    }}
    pin("rsp_valid") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("{LOADS}");
          values("{table}");
        }}
        cell_fall(template_1) {{
          index_1("{LOADS}");
          values("{table}");
        }}
      }}
    }}
  }}
}}
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="folder for LEVEL_CORNER.lib")
    parser.add_argument("--fault", choices=["fast_as_slow"])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for corner, delays in DELAYS.items():
        if corner == "fast" and args.fault == "fast_as_slow":
            delays = DELAYS["slow"]
        with open(os.path.join(args.out, f"{args.level}_{corner}.lib"), "w") as handle:
            handle.write(view(args.level, corner, delays))


if __name__ == "__main__":
    main()
