#!/bin/bash
# usage: trace_bench.sh MUTANTS_DIR OUT_DIR PROBE [COUNT] [TESTS_SV] [RELEASE] [WATCH]
set -e
mutdir=$(realpath "$1"); out=$2; probe=$3; count="${4:-0}"; tests="${5:-}"; release="${6:-dut.core_reset_sync}"; watch="${7:-0}"
[ -z "$tests" ] || tests=$(realpath "$tests")
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"
out=$(realpath "$out")

# TESTBENCH COPY
# The copy adds hashes of the ports in every cycle, a probe printed when the core
# reset is released and a count, all read from the mutant check's own build.
# TESTS_SV adds tasks named test_NAME to the sequences, each run by +test=NAME.
# RELEASE names the synchronized core reset, which the top's flat netlist leaves unnamed.
# WATCH is printed in every cycle of the first 1,000 after a release in which it is not zero.
python3 - "$out/tb.sv" "$probe" "$count" "$root" "$tests" "$release" "$watch" <<'PY'
import re, sys
out, probe, count, root, tests, release, watch = sys.argv[1:8]
tb = open(root + '/tb/elevation_accumulator_tb.sv').read()
if tests:
    extra = open(tests).read()
    names = re.findall(r"^\s*task test_(\w+)\(", extra, re.M)
    assert names and tb.count("    endclass") == 1 and tb.count("            default:          error(") == 1
    tb = tb.replace("    endclass", extra.rstrip() + "\n\n    endclass", 1)
    arms = "".join(f'            "{name}": sequences.test_{name}();\n' for name in names)
    tb = tb.replace("            default:          error(", arms + "            default:          error(", 1)
monitor = f'''
    // PORT TRACE
    longint unsigned trace_core = 64'd1469598103934665603;
    longint unsigned trace_fabric = 64'd1469598103934665603;
    longint unsigned trace_core_cycles = 0;
    bit trace_reset_q = 1'b0;
    bit trace_released = 1'b0;
    longint unsigned trace_release_cycle = 0;
    longint unsigned trace_count = 0;
    longint unsigned trace_profile = 64'd1469598103934665603;
    always @(posedge core_clk) begin
        trace_core = (trace_core ^ prof_tdata) * 64'd1099511628211;
        trace_core = (trace_core ^ {{59'd0, disp_tready, prof_tvalid, prof_tlast, 2'd0}} ^ scan_out[63:0] ^ {{40'd0, scan_out[87:64]}}) * 64'd1099511628211;
        trace_core_cycles++;
        trace_profile = (trace_profile ^ prof_tdata ^ {{61'd0, prof_tvalid, prof_tlast, prof_tready}}) * 64'd1099511628211;
        trace_count += longint'($countones({count}));
        trace_reset_q <= {release};
        if ({release} && !trace_reset_q) begin
            $display("PROBE release at core cycle %0d: %0h", trace_core_cycles, {probe});
            trace_released = 1'b1;
            trace_release_cycle = trace_core_cycles;
        end
        if (trace_released && trace_core_cycles - trace_release_cycle < 1000 && |({watch}))
            $display("WATCH core cycle %0d, release + %0d: %0h", trace_core_cycles, trace_core_cycles - trace_release_cycle, {watch});
    end
    always @(posedge fabric_clk) begin
        trace_fabric = (trace_fabric ^ {{ahb_hrdata, 30'd0, ahb_hreadyout, ahb_hresp}}) * 64'd1099511628211;
    end
    final $display("TRACE core %016h fabric %016h cycles %0d count %0d profile %016h", trace_core, trace_fabric, trace_core_cycles, trace_count, trace_profile);
'''
index = tb.rindex('endmodule')
open(out, 'w').write(tb[:index] + monitor + tb[index:])
PY
# BUILD
cmd=$(sed "s#--Mdir [^ ]*#--Mdir $out/obj#; s#$root/tb/elevation_accumulator_tb.sv#$out/tb.sv#" "$mutdir/bench0/build.log.cmd")
eval "$cmd" > "$out/build.log" 2>&1 || { tail -20 $out/build.log; exit 1; }
cd $out && make -s -C obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > $out/compile.log 2>&1 || { tail -20 $out/compile.log; exit 1; }
echo built $out/obj/bench
