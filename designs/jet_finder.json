{
  "top": "jet_finder",
  "files": [
    "rtl/jet_pkg.sv",
    "rtl/jet_compare_swap.sv",
    "rtl/jet_finder.sv",
    "rtl/jet_finder_candidate_select.sv",
    "rtl/jet_finder_neighbour_compare.sv",
    "rtl/jet_finder_sort.sv",
    "rtl/jet_finder_sort_layer.sv",
    "rtl/jet_finder_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "jet_trigger_tb",
    "files": [
      "rtl/jet_accept_queue.sv",
      "rtl/jet_axi_slave.sv",
      "rtl/jet_clock_gate.sv",
      "rtl/jet_clock_mux.sv",
      "rtl/jet_clock_root.sv",
      "rtl/jet_control.sv",
      "rtl/jet_fifo_writer.sv",
      "rtl/jet_input_stage.sv",
      "rtl/jet_latency_buffer.sv",
      "rtl/jet_mbist.sv",
      "rtl/jet_merge.sv",
      "rtl/jet_merge_tree.sv",
      "rtl/jet_output_queue.sv",
      "rtl/jet_readout_fifo.sv",
      "rtl/jet_registers.sv",
      "rtl/jet_reset_control.sv",
      "rtl/jet_sram_256x32.sv",
      "rtl/jet_sram_512x32.sv",
      "rtl/jet_status_counter.sv",
      "rtl/jet_synchronizer.sv",
      "rtl/jet_trigger.sv",
      "tb/jet_reference_pkg.sv",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "tb/jet_trigger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_finder0",
    "plusargs": [
      "+test=workload",
      "+test=datapath",
      "+test=axi",
      "+test=resets",
      "+test=phase",
      "+test=accepts",
      "+test=mbist",
      "+test=mbist_fault +ram_fault=u_latency_ram2",
      "+test=mbist_fault +ram_fault=u_readout_ram1",
      "+test=mbist_fault +ram_fault=u_latency_ram0 +ram_fault_port=1",
      "+test=readout",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jet_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/jet_finder/config.mk",
    "sdc": [
      "constraints/jet_finder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grids_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
