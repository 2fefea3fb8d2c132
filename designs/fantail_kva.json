{
  "top": "fantail_kva",
  "files": ["rtl/kva_pkg.sv", "rtl/kva_clock_gate.sv", "rtl/kva_reset_sync.sv", "rtl/kva_sram_256x64.sv",
            "rtl/kva_tile_leading_zeros.sv", "rtl/kva_tile_lane.sv", "rtl/kva_tile_sum.sv", "rtl/kva_tile_chain.sv",
            "rtl/kva_tile_accumulate.sv", "rtl/kva_tile_regfile.sv", "rtl/kva_tile_control.sv", "rtl/kva_tile.sv",
            "rtl/kva_ingress.sv", "rtl/kva_page_pair.sv", "rtl/kva_page_buffer.sv", "rtl/kva_scale_buffer.sv",
            "rtl/kva_dequant_element.sv", "rtl/kva_dequant.sv", "rtl/kva_sequencer.sv", "rtl/kva_spine.sv",
            "rtl/kva_exp_table.sv", "rtl/kva_softmax.sv", "rtl/kva_normalize.sv", "rtl/kva_egress.sv",
            "rtl/kva_regs.sv", "rtl/fantail_kva.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
             {"port": "axi_clk", "period_ns": 1.874, "target_ns": 1.874}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "fantail_kva_tb", "files": ["tb/models/fakeram_256x64.v", "tb/fantail_kva_tb.sv"], "inc": [],
            "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+case=workload",
                         "+case=reset +test=core_reset",
                         "+case=reset +test=egress_first",
                         "+case=reset +test=unaligned_reset",
                         "+case=refill +test=key_scale_refill",
                         "+case=bad_header",
                         "+case=saturation",
                         "+case=special+edges+long +test=long",
                         "+case=late_beats",
                         "+case=reset +test=registers",
                         "+case=random +test=random +seed=1",
                         "+case=random +test=random +seed=2"]},
  "spec": "doc/specification.rst",
  "model": "model/kva_model.py",
  "macros": ["fakeram_256x64", "kva_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/fantail_kva.sdc"]},
  "goal": {"figure": "token_cycles_x100", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
