{
  "top": "fantail_kva",
  "files": ["build/header_error/src/rtl/kva_pkg.sv", "build/header_error/src/rtl/kva_clock_gate.sv", "build/header_error/src/rtl/kva_reset_sync.sv",
            "build/header_error/src/rtl/kva_sram_256x64.sv", "build/header_error/src/rtl/kva_tile_leading_zeros.sv", "build/header_error/src/rtl/kva_tile_lane.sv",
            "build/header_error/src/rtl/kva_tile_sum.sv", "build/header_error/src/rtl/kva_tile_chain.sv", "build/header_error/src/rtl/kva_tile_accumulate.sv",
            "build/header_error/src/rtl/kva_tile_regfile.sv", "build/header_error/src/rtl/kva_tile_control.sv", "build/header_error/src/rtl/kva_tile.sv",
            "build/header_error/src/rtl/kva_ingress.sv", "build/header_error/src/rtl/kva_page_pair.sv", "build/header_error/src/rtl/kva_page_buffer.sv",
            "build/header_error/src/rtl/kva_scale_buffer.sv", "build/header_error/src/rtl/kva_dequant_element.sv", "build/header_error/src/rtl/kva_dequant.sv",
            "build/header_error/src/rtl/kva_sequencer.sv", "build/header_error/src/rtl/kva_spine.sv", "build/header_error/src/rtl/kva_exp_table.sv",
            "build/header_error/src/rtl/kva_softmax.sv", "build/header_error/src/rtl/kva_normalize.sv", "build/header_error/src/rtl/kva_egress.sv",
            "build/header_error/src/rtl/kva_regs.sv", "build/header_error/src/rtl/fantail_kva.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.937, "target_ns": 0.937},
             {"port": "axi_clk", "period_ns": 1.874, "target_ns": 1.874}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "fantail_kva_tb", "files": ["build/header_error/src/tb/models/fakeram_256x64.v",
                                        "build/header_error/src/tb/fantail_kva_tb.sv"], "inc": [],
            "data": ["build/header_error/src/tests/cases"], "seconds": 40,
            "plusargs": ["+case=workload +case_root=build/header_error/src/tests/cases/",
                         "+case=reset +test=core_reset +case_root=build/header_error/src/tests/cases/",
                         "+case=reset +test=egress_first +case_root=build/header_error/src/tests/cases/",
                         "+case=reset +test=unaligned_reset +case_root=build/header_error/src/tests/cases/",
                         "+case=refill +test=key_scale_refill +case_root=build/header_error/src/tests/cases/",
                         "+case=bad_header+bad_length +test=bad_length +case_root=build/header_error/src/tests/cases/",
                         "+case=saturation +case_root=build/header_error/src/tests/cases/",
                         "+case=special+edges+long +test=long +case_root=build/header_error/src/tests/cases/",
                         "+case=late_beats +case_root=build/header_error/src/tests/cases/",
                         "+case=reset +test=registers +case_root=build/header_error/src/tests/cases/",
                         "+case=random +test=random +seed=1 +case_root=build/header_error/src/tests/cases/",
                         "+case=random +test=random +seed=2 +case_root=build/header_error/src/tests/cases/"]},
  "spec": "doc/specification.rst",
  "model": "build/header_error/src/model/kva_model.py",
  "macros": ["fakeram_256x64", "kva_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/fantail_kva.sdc"]},
  "goal": {"figure": "token_cycles_x100", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
