{
  "top": "bpe_top",
  "files": [
    "rtl/common/bpe_pkg.sv",
    "rtl/common/bpe_clock_gate.sv",
    "rtl/common/bpe_sync.sv",
    "rtl/common/bpe_ram_128x64.sv",
    "rtl/common/bpe_ram_64x64.sv",
    "rtl/common/bpe_ram_256x128.sv",
    "rtl/bank/bpe_bank.sv",
    "rtl/bank/bpe_bank_merge.sv",
    "rtl/bank/bpe_bank_queue.sv",
    "rtl/bank/bpe_bank_stash.sv",
    "rtl/packer/bpe_packer.sv",
    "rtl/packer/bpe_packer_align_plan.sv",
    "rtl/packer/bpe_packer_aligner.sv",
    "rtl/packer/bpe_packer_crc.sv",
    "rtl/packer/bpe_packer_enable_reg.sv",
    "rtl/packer/bpe_packer_fifo.sv",
    "rtl/packer/bpe_packer_front.sv",
    "rtl/packer/bpe_packer_parser.sv",
    "rtl/packer/bpe_packer_queue.sv",
    "rtl/packer/bpe_packer_rcv_frame.sv",
    "rtl/packer/bpe_packer_record_pipe.sv",
    "rtl/packer/bpe_packer_sender.sv",
    "rtl/top/bpe_bank_crossbar.sv",
    "rtl/top/bpe_batch_control.sv",
    "rtl/top/bpe_host_parser.sv",
    "rtl/top/bpe_key_hasher.sv",
    "rtl/top/bpe_lookup_port.sv",
    "rtl/top/bpe_record_line.sv",
    "rtl/top/bpe_register_file.sv",
    "rtl/top/bpe_ring_node.sv",
    "rtl/top/bpe_stream_fifo.sv",
    "rtl/top/bpe_stream_slice.sv",
    "rtl/top/bpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpe_tb",
    "files": [
      "tb/bpe_model_pkg.sv",
      "tb/bpe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lookup_idle",
      "+test=bucket_spacing",
      "+test=abort",
      "+test=cut_short",
      "+test=capacity",
      "+test=recovery",
      "+test=durable",
      "+test=format_errors",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bpe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "bpe_bank",
    "bpe_packer"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1g/top/config.mk",
    "sdc": [
      "flow/constraints/bpe_top_1g.sdc"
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
