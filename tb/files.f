rtl/common/iq_apb_regs.v
rtl/common/iq_clock_gate.v
rtl/common/iq_clock_mux.v
rtl/common/iq_mbist.v
rtl/common/iq_payload_ram.v
rtl/common/iq_phase_gen.v
rtl/common/iq_reset_sync.v
rtl/common/iq_sync.v
rtl/tile/iq_scoreboard.v
rtl/tile/iq_shadow.v
rtl/tile/iq_tile.v
rtl/tile/iq_window.v
rtl/spine/baroque_iq.v
rtl/spine/iq_broadcast.v
rtl/spine/iq_column.v
rtl/spine/iq_credit_counter.v
rtl/spine/iq_crossbar.v
rtl/spine/iq_dispatch.v
rtl/spine/iq_drain_monitor.v
rtl/spine/iq_issue_east.v
rtl/spine/iq_slot_free_list.v
models/fakeregfile_64x64.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
tb/iq_reference.sv
tb/baroque_iq_tb.sv
