#!/usr/bin/env python3
# =============================================================================
# designs.py - writes the design descriptions in designs/
# =============================================================================
import json, glob, os
os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
common = ["rtl/mju_sync.v", "rtl/mju_clock_gate.v", "rtl/mju_sram_2p.v", "rtl/mju_sram_bank.v", "rtl/mju_ring_node.v", "rtl/mju_ring_xfer.v"]
ingest = sorted(glob.glob("rtl/mju_ingest*.v"))
if "rtl/mju_ingest.v" not in ingest: ingest.append("rtl/mju_ingest.v")
slice_ = sorted(glob.glob("rtl/mju_slice*.v"))
package = ["rtl/mju_pkg.v"]
top = ["rtl/mju.v"] + sorted(f for f in glob.glob("rtl/mju_*.v") if f not in package + common + ingest + slice_)
runs = ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=stalls", "+test=order", "+test=window",
        "+test=positions", "+test=cases", "+test=resets", "+test=crossing", "+test=ring",
        "+test=together +verilator+rand+reset+2 +verilator+seed+71"]
bench_files = ["tb/mju_tb.sv"]
clocks = [{"port": "clk", "period_ns": 0.889, "target_ns": 0.889}, {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}]
def design(top_name, files, bench, sdc, macros, flow):
    return {"top": top_name, "files": files, "inc": [], "clocks": clocks,
            "reset": {"port": "rst_n", "active": "low", "sync": top_name != "mju"},
            "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": top_name != "mju"}],
            "bench": bench, "spec": "doc/spec.rst", "model": "model/mju_model.py", "macros": macros,
            "platform": "asap7", "flow": {"config": flow, "sdc": sdc},
            "goal": {"figure": None, "claimed": None}, "lineage": {"kind": "own", "documents": []}}
d = {}
d["mju"] = design("mju", package + top + common + ingest + slice_,
    {"top": "mju_tb", "files": bench_files, "inc": [], "data": ["tests/cases/directed.mem"], "seconds": 40, "plusargs": runs},
    ["constraints/mju_func.sdc"], ["fakeregfile_128x64", "fakeram_256x128", "mju_ingest", "mju_slice"], "flow/mju/config.mk")
ingest_common = [f for f in common if f != "rtl/mju_sram_bank.v"]
slice_common = [f for f in common if f != "rtl/mju_sram_2p.v"]
d["mju_ingest"] = design("mju_ingest", package + ingest + ingest_common,
    {"top": "mju_tb", "files": top + ["rtl/mju_sram_bank.v"] + slice_ + bench_files, "inc": [], "data": ["tests/cases/directed.mem"], "seconds": 40,
     "instance": "dut.u_ingest", "plusargs": runs},
    ["constraints/mju_ingest_func.sdc"], ["fakeregfile_128x64"], "flow/mju_ingest/config.mk")
d["mju_slice"] = design("mju_slice", package + slice_ + slice_common,
    {"top": "mju_tb", "files": top + ["rtl/mju_sram_2p.v"] + ingest + bench_files, "inc": [], "data": ["tests/cases/directed.mem"], "seconds": 40,
     "instance": "dut.u_slice0", "plusargs": runs},
    ["constraints/mju_slice_func.sdc"], ["fakeram_256x128"], "flow/mju_slice/config.mk")
for k, v in d.items():
    with open(f"designs/{k}.json", "w") as f:
        json.dump(v, f, indent=2)
        f.write("\n")

