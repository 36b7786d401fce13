#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: sram_stuck.py KIT_MODEL OUT BIT")
source, out_path, stuck_bit = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()

# the data output of the kit's model passes through a mask of its own
width = re.search(r"output\s*\[(\d+):0\]\s*A_DOUT\s*;", text)
if not width or text.count(".A_DOUT(A_DOUT)") == 0 or "`ifdef FUNCTIONAL" not in text:
    sys.exit(f"{source}: no A_DOUT output or FUNCTIONAL branch to hook")
msb = int(width.group(1))
hook = f"""    wire [{msb}:0] A_DOUT_CORE;
    reg stuck_here;
    initial begin : stuck_pick
        string path;
        string target;
        path = $sformatf("%m");
        stuck_here = 1'b0;
        if ($value$plusargs("stuck_sram=%s", target))
            for (int i = 0; i + target.len() <= path.len(); i++)
                if (path.substr(i, i + target.len() - 1) == target)
                    stuck_here = 1'b1;
        if (stuck_here)
            $display("%m: data bit {stuck_bit} stuck at 0");
    end
    assign A_DOUT = stuck_here ? (A_DOUT_CORE & ~({msb + 1}'d1 << {stuck_bit})) : A_DOUT_CORE;
"""
text = text.replace(".A_DOUT(A_DOUT)", ".A_DOUT(A_DOUT_CORE)")
text = text.replace("`ifdef FUNCTIONAL", hook + "`ifdef FUNCTIONAL", 1)
with open(out_path, "w") as handle:
    handle.write(text)
print(f"{out_path}: bit {stuck_bit} of A_DOUT stuck at 0 where the instance path holds +stuck_sram")
