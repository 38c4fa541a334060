{
  "top": "mju_ingest",
  "files": [
    "rtl/mju_pkg.v",
    "rtl/mju_ingest.v",
    "rtl/mju_ingest_bounds.v",
    "rtl/mju_ingest_credit.v",
    "rtl/mju_ingest_keys.v",
    "rtl/mju_ingest_mirror.v",
    "rtl/mju_ingest_queue.v",
    "rtl/mju_ingest_ring.v",
    "rtl/mju_ingest_stream.v",
    "rtl/mju_ingest_window.v",
    "rtl/mju_sync.v",
    "rtl/mju_clock_gate.v",
    "rtl/mju_sram_2p.v",
    "rtl/mju_ring_node.v",
    "rtl/mju_ring_xfer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mju_tb",
    "files": [
      "rtl/mju.v",
      "rtl/mju_merge.v",
      "rtl/mju_merge_fifo.v",
      "rtl/mju_output.v",
      "rtl/mju_reset.v",
      "rtl/mju_store.v",
      "rtl/mju_sram_bank.v",
      "rtl/mju_slice.v",
      "rtl/mju_slice_counter.v",
      "rtl/mju_slice_fifo.v",
      "rtl/mju_slice_lane.v",
      "rtl/mju_slice_match.v",
      "rtl/mju_slice_status.v",
      "rtl/mju_slice_words.v",
      "tb/mju_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/directed.mem"
    ],
    "seconds": 40,
    "instance": "dut.u_ingest",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=stalls",
      "+test=order",
      "+test=window",
      "+test=positions",
      "+test=cases",
      "+test=resets",
      "+test=crossing",
      "+test=ring",
      "+test=together +verilator+rand+reset+2 +verilator+seed+71"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mju_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mju_ingest/config.mk",
    "sdc": [
      "constraints/mju_ingest_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
