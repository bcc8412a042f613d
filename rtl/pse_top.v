// Top level of the prefix-scan engine.
module pse_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  output logic         axi_clk_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fab_in0_valid,
  input  logic [159:0] fab_in0_flit,
  output logic         fab_in0_credit,

  input  logic         fab_in1_valid,
  input  logic [159:0] fab_in1_flit,
  output logic         fab_in1_credit,

  input  logic         fab_in2_valid,
  input  logic [159:0] fab_in2_flit,
  output logic         fab_in2_credit,

  input  logic         fab_in3_valid,
  input  logic [159:0] fab_in3_flit,
  output logic         fab_in3_credit,

  output logic         fab_out0_valid,
  output logic [159:0] fab_out0_flit,
  input  logic         fab_out0_credit,

  output logic         fab_out1_valid,
  output logic [159:0] fab_out1_flit,
  input  logic         fab_out1_credit,

  output logic         fab_out2_valid,
  output logic [159:0] fab_out2_flit,
  input  logic         fab_out2_credit,

  output logic         fab_out3_valid,
  output logic [159:0] fab_out3_flit,
  input  logic         fab_out3_credit,

  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready
);

  // CLOCKS AND RESETS
  logic [3:0] slice_clk;
  logic       ingress_clk;
  logic       egress_clk;
  logic       setup_clk;
  logic       axi_clk;
  logic [3:0] slice_reset_n;
  logic       ingress_reset_n;
  logic       egress_reset_n;
  logic       setup_reset_n;
  logic       axi_reset_sync_n;
  logic       axi_reset_n;
  logic       axi_core_reset_n;
  logic       core_axi_reset_n;

  logic [3:0] slice_event;
  logic       ingress_wake;
  logic       ingress_active;
  logic       egress_wake;
  logic       egress_active;
  logic       setup_wake;
  logic       setup_active;

  // SLICE INTERFACE
  logic [3:0]        slice_in_valid;
  logic [3:0][159:0] slice_in_flit;
  logic [3:0]        slice_in_valid_next;
  logic [3:0]        slice_in_credit;
  logic [3:0]        slice_out_valid;
  logic [3:0][159:0] slice_out_flit;
  logic [3:0]        slice_out_credit;
  logic [3:0]        slice_credit_pending;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_valid_next;
  logic [4:0]        cfg_slot;
  logic [1:0]        cfg_op;
  logic [7:0]        cfg_size;
  logic [7:0]        cfg_rank;
  logic [5:0]        cfg_tag;
  logic [7:0]        cfg_dest;
  logic [3:0]        sts_busy;
  logic [3:0]        sts_done;
  logic [3:0][4:0]   sts_done_slot;
  logic [3:0]        sts_drop;
  logic [3:0][2:0]   sts_drop_cause;
  logic [3:0][31:0]  sts_drop_header;
  logic [3:0]        sts_combine;
  logic [3:0][1:0]   slice_scan_out;

  pse_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .slice_event      (slice_event),
    .slice_busy       (sts_busy),
    .ingress_wake     (ingress_wake),
    .ingress_active   (ingress_active),
    .egress_wake      (egress_wake),
    .egress_active    (egress_active),
    .setup_wake       (setup_wake),
    .setup_active     (setup_active),
    .slice_clk        (slice_clk),
    .ingress_clk      (ingress_clk),
    .egress_clk       (egress_clk),
    .setup_clk        (setup_clk),
    .axi_clk          (axi_clk),
    .axi_clk_out      (axi_clk_out),
    .slice_reset_n    (slice_reset_n),
    .ingress_reset_n  (ingress_reset_n),
    .egress_reset_n   (egress_reset_n),
    .setup_reset_n    (setup_reset_n),
    .axi_reset_sync_n (axi_reset_sync_n),
    .axi_reset_n      (axi_reset_n),
    .axi_core_reset_n (axi_core_reset_n),
    .core_axi_reset_n (core_axi_reset_n)
  );

  // GATE REQUESTS
  // A slice's enable rises one edge before dispatch, slot setup or an egress credit reaches it.
  assign slice_event = slice_in_valid_next | cfg_valid_next | slice_credit_pending;

  // INGRESS
  logic [3:0]        port_head_valid;
  logic [3:0][159:0] port_head_flit;
  logic [3:0]        port_pop;
  logic [3:0]        port_arrival;
  logic [3:0]        port_active;
  logic              dispatch_active;

  pse_ingress_port u_ingress_port0 (
    .clk        (clk),
    .unit_clk   (ingress_clk),
    .reset_n    (ingress_reset_n),
    .fab_valid  (fab_in0_valid),
    .fab_flit   (fab_in0_flit),
    .fab_credit (fab_in0_credit),
    .head_valid (port_head_valid[0]),
    .head_flit  (port_head_flit[0]),
    .pop        (port_pop[0]),
    .arrival    (port_arrival[0]),
    .active     (port_active[0])
  );

  pse_ingress_port u_ingress_port1 (
    .clk        (clk),
    .unit_clk   (ingress_clk),
    .reset_n    (ingress_reset_n),
    .fab_valid  (fab_in1_valid),
    .fab_flit   (fab_in1_flit),
    .fab_credit (fab_in1_credit),
    .head_valid (port_head_valid[1]),
    .head_flit  (port_head_flit[1]),
    .pop        (port_pop[1]),
    .arrival    (port_arrival[1]),
    .active     (port_active[1])
  );

  pse_ingress_port u_ingress_port2 (
    .clk        (clk),
    .unit_clk   (ingress_clk),
    .reset_n    (ingress_reset_n),
    .fab_valid  (fab_in2_valid),
    .fab_flit   (fab_in2_flit),
    .fab_credit (fab_in2_credit),
    .head_valid (port_head_valid[2]),
    .head_flit  (port_head_flit[2]),
    .pop        (port_pop[2]),
    .arrival    (port_arrival[2]),
    .active     (port_active[2])
  );

  pse_ingress_port u_ingress_port3 (
    .clk        (clk),
    .unit_clk   (ingress_clk),
    .reset_n    (ingress_reset_n),
    .fab_valid  (fab_in3_valid),
    .fab_flit   (fab_in3_flit),
    .fab_credit (fab_in3_credit),
    .head_valid (port_head_valid[3]),
    .head_flit  (port_head_flit[3]),
    .pop        (port_pop[3]),
    .arrival    (port_arrival[3]),
    .active     (port_active[3])
  );

  pse_dispatch u_dispatch (
    .clk              (ingress_clk),
    .reset_n          (ingress_reset_n),
    .head_valid       (port_head_valid),
    .head_flit        (port_head_flit),
    .pop              (port_pop),
    .slice_valid      (slice_in_valid),
    .slice_flit       (slice_in_flit),
    .slice_valid_next (slice_in_valid_next),
    .slice_credit     (slice_in_credit),
    .active           (dispatch_active)
  );

  assign ingress_wake = |port_arrival;
  assign ingress_active = (|port_active) | dispatch_active;

  // EGRESS
  logic [3:0] egress_port_active;

  pse_egress_port u_egress_port0 (
    .clk            (clk),
    .unit_clk       (egress_clk),
    .reset_n        (egress_reset_n),
    .slice_valid    (slice_out_valid[0]),
    .slice_flit     (slice_out_flit[0]),
    .fab_valid      (fab_out0_valid),
    .fab_flit       (fab_out0_flit),
    .fab_credit     (fab_out0_credit),
    .slice_credit   (slice_out_credit[0]),
    .credit_pending (slice_credit_pending[0]),
    .active         (egress_port_active[0])
  );

  pse_egress_port u_egress_port1 (
    .clk            (clk),
    .unit_clk       (egress_clk),
    .reset_n        (egress_reset_n),
    .slice_valid    (slice_out_valid[1]),
    .slice_flit     (slice_out_flit[1]),
    .fab_valid      (fab_out1_valid),
    .fab_flit       (fab_out1_flit),
    .fab_credit     (fab_out1_credit),
    .slice_credit   (slice_out_credit[1]),
    .credit_pending (slice_credit_pending[1]),
    .active         (egress_port_active[1])
  );

  pse_egress_port u_egress_port2 (
    .clk            (clk),
    .unit_clk       (egress_clk),
    .reset_n        (egress_reset_n),
    .slice_valid    (slice_out_valid[2]),
    .slice_flit     (slice_out_flit[2]),
    .fab_valid      (fab_out2_valid),
    .fab_flit       (fab_out2_flit),
    .fab_credit     (fab_out2_credit),
    .slice_credit   (slice_out_credit[2]),
    .credit_pending (slice_credit_pending[2]),
    .active         (egress_port_active[2])
  );

  pse_egress_port u_egress_port3 (
    .clk            (clk),
    .unit_clk       (egress_clk),
    .reset_n        (egress_reset_n),
    .slice_valid    (slice_out_valid[3]),
    .slice_flit     (slice_out_flit[3]),
    .fab_valid      (fab_out3_valid),
    .fab_flit       (fab_out3_flit),
    .fab_credit     (fab_out3_credit),
    .slice_credit   (slice_out_credit[3]),
    .credit_pending (slice_credit_pending[3]),
    .active         (egress_port_active[3])
  );

  assign egress_wake = |slice_out_valid;
  assign egress_active = |egress_port_active;

  // AXI SLAVE
  logic        host_request;
  logic        host_write;
  logic [13:0] host_address;
  logic [31:0] host_wdata;
  logic        host_strobe_full;
  logic        host_idle;
  logic        host_ack;
  logic        host_error;
  logic [31:0] host_rdata;

  pse_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .reset_n          (axi_reset_n),
    .reset_sync_n     (axi_reset_sync_n),
    .core_reset_n     (axi_core_reset_n),
    .axi_awaddr       (axi_awaddr),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_araddr       (axi_araddr),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_strobe_full (host_strobe_full),
    .host_idle        (host_idle),
    .host_ack         (host_ack),
    .host_error       (host_error),
    .host_rdata       (host_rdata)
  );

  // REGISTERS
  logic             open_start;
  logic [1:0]       open_slice;
  logic [4:0]       open_slot;
  logic             open_done;
  logic             open_refused;
  logic             done_clear;
  logic [1:0]       done_clear_slice;
  logic [31:0]      done_clear_mask;
  logic [3:0][31:0] open_bits;
  logic [3:0][31:0] done_bits;
  logic             desc_request;
  logic             desc_write;
  logic [6:0]       desc_index;
  logic [63:0]      desc_wdata;
  logic             desc_grant;
  logic [63:0]      desc_data;
  logic             route_request;
  logic             route_write;
  logic [7:0]       route_index;
  logic [31:0]      route_wdata;
  logic             route_grant;
  logic [31:0]      route_data;
  logic             regs_active;

  pse_regs u_regs (
    .clk              (setup_clk),
    .reset_n          (setup_reset_n),
    .host_live        (core_axi_reset_n),
    .host_request     (host_request),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_wdata       (host_wdata),
    .host_strobe_full (host_strobe_full),
    .host_idle        (host_idle),
    .host_ack         (host_ack),
    .host_error       (host_error),
    .host_rdata       (host_rdata),
    .sts_busy         (sts_busy),
    .sts_drop         (sts_drop),
    .sts_drop_cause   (sts_drop_cause),
    .sts_drop_header  (sts_drop_header),
    .sts_combine      (sts_combine),
    .open_start       (open_start),
    .open_slice       (open_slice),
    .open_slot        (open_slot),
    .open_done        (open_done),
    .open_refused     (open_refused),
    .done_clear       (done_clear),
    .done_clear_slice (done_clear_slice),
    .done_clear_mask  (done_clear_mask),
    .open_bits        (open_bits),
    .done_bits        (done_bits),
    .desc_request     (desc_request),
    .desc_write       (desc_write),
    .desc_index       (desc_index),
    .desc_wdata       (desc_wdata),
    .desc_grant       (desc_grant),
    .desc_data        (desc_data),
    .route_request    (route_request),
    .route_write      (route_write),
    .route_index      (route_index),
    .route_wdata      (route_wdata),
    .route_grant      (route_grant),
    .route_data       (route_data),
    .active           (regs_active)
  );

  // SLOT SETUP AND TABLES
  logic       setup_desc_read;
  logic [6:0] setup_desc_index;
  logic       setup_route_read;
  logic [7:0] setup_route_index;
  logic       slot_setup_active;

  pse_slot_setup u_slot_setup (
    .clk              (setup_clk),
    .reset_n          (setup_reset_n),
    .open_start       (open_start),
    .open_slice       (open_slice),
    .open_slot        (open_slot),
    .open_done        (open_done),
    .open_refused     (open_refused),
    .desc_read        (setup_desc_read),
    .desc_index       (setup_desc_index),
    .desc_data        (desc_data[23:0]),
    .route_read       (setup_route_read),
    .route_index      (setup_route_index),
    .route_data       (route_data[7:0]),
    .cfg_valid        (cfg_valid),
    .cfg_valid_next   (cfg_valid_next),
    .cfg_slot         (cfg_slot),
    .cfg_op           (cfg_op),
    .cfg_size         (cfg_size),
    .cfg_rank         (cfg_rank),
    .cfg_tag          (cfg_tag),
    .cfg_dest         (cfg_dest),
    .sts_done         (sts_done),
    .sts_done_slot    (sts_done_slot),
    .done_clear       (done_clear),
    .done_clear_slice (done_clear_slice),
    .done_clear_mask  (done_clear_mask),
    .open_bits        (open_bits),
    .done_bits        (done_bits),
    .active           (slot_setup_active)
  );

  pse_desc_table u_desc_table (
    .clk          (setup_clk),
    .reset_n      (setup_reset_n),
    .setup_read   (setup_desc_read),
    .setup_index  (setup_desc_index),
    .host_request (desc_request),
    .host_write   (desc_write),
    .host_index   (desc_index),
    .host_wdata   (desc_wdata),
    .host_grant   (desc_grant),
    .read_data    (desc_data)
  );

  pse_route_table u_route_table (
    .clk          (setup_clk),
    .reset_n      (setup_reset_n),
    .setup_read   (setup_route_read),
    .setup_index  (setup_route_index),
    .host_request (route_request),
    .host_write   (route_write),
    .host_index   (route_index),
    .host_wdata   (route_wdata),
    .host_grant   (route_grant),
    .read_data    (route_data)
  );

  // Slice status and host requests open the unit's gate for the edge that samples them.
  assign setup_wake = (|sts_busy) | (|sts_done) | (|sts_drop) | (|sts_combine) | (host_request & core_axi_reset_n);
  assign setup_active = regs_active | slot_setup_active;

  // SLICES
  // Slice j carries top chains j and j + 4. The flow puts a top segment in front of each.
  pse_slice u_slice0 (
    .clk             (slice_clk[0]),
    .rst_n           (slice_reset_n[0]),
    .in_valid        (slice_in_valid[0]),
    .in_flit         (slice_in_flit[0]),
    .in_credit       (slice_in_credit[0]),
    .out_valid       (slice_out_valid[0]),
    .out_flit        (slice_out_flit[0]),
    .out_credit      (slice_out_credit[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_slot        (cfg_slot),
    .cfg_op          (cfg_op),
    .cfg_size        (cfg_size),
    .cfg_rank        (cfg_rank),
    .cfg_tag         (cfg_tag),
    .cfg_dest        (cfg_dest),
    .sts_busy        (sts_busy[0]),
    .sts_done        (sts_done[0]),
    .sts_done_slot   (sts_done_slot[0]),
    .sts_drop        (sts_drop[0]),
    .sts_drop_cause  (sts_drop_cause[0]),
    .sts_drop_header (sts_drop_header[0]),
    .sts_combine     (sts_combine[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[4], scan_in[0]}),
    .scan_out        (slice_scan_out[0])
  );

  pse_slice u_slice1 (
    .clk             (slice_clk[1]),
    .rst_n           (slice_reset_n[1]),
    .in_valid        (slice_in_valid[1]),
    .in_flit         (slice_in_flit[1]),
    .in_credit       (slice_in_credit[1]),
    .out_valid       (slice_out_valid[1]),
    .out_flit        (slice_out_flit[1]),
    .out_credit      (slice_out_credit[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_slot        (cfg_slot),
    .cfg_op          (cfg_op),
    .cfg_size        (cfg_size),
    .cfg_rank        (cfg_rank),
    .cfg_tag         (cfg_tag),
    .cfg_dest        (cfg_dest),
    .sts_busy        (sts_busy[1]),
    .sts_done        (sts_done[1]),
    .sts_done_slot   (sts_done_slot[1]),
    .sts_drop        (sts_drop[1]),
    .sts_drop_cause  (sts_drop_cause[1]),
    .sts_drop_header (sts_drop_header[1]),
    .sts_combine     (sts_combine[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[5], scan_in[1]}),
    .scan_out        (slice_scan_out[1])
  );

  pse_slice u_slice2 (
    .clk             (slice_clk[2]),
    .rst_n           (slice_reset_n[2]),
    .in_valid        (slice_in_valid[2]),
    .in_flit         (slice_in_flit[2]),
    .in_credit       (slice_in_credit[2]),
    .out_valid       (slice_out_valid[2]),
    .out_flit        (slice_out_flit[2]),
    .out_credit      (slice_out_credit[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_slot        (cfg_slot),
    .cfg_op          (cfg_op),
    .cfg_size        (cfg_size),
    .cfg_rank        (cfg_rank),
    .cfg_tag         (cfg_tag),
    .cfg_dest        (cfg_dest),
    .sts_busy        (sts_busy[2]),
    .sts_done        (sts_done[2]),
    .sts_done_slot   (sts_done_slot[2]),
    .sts_drop        (sts_drop[2]),
    .sts_drop_cause  (sts_drop_cause[2]),
    .sts_drop_header (sts_drop_header[2]),
    .sts_combine     (sts_combine[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[6], scan_in[2]}),
    .scan_out        (slice_scan_out[2])
  );

  pse_slice u_slice3 (
    .clk             (slice_clk[3]),
    .rst_n           (slice_reset_n[3]),
    .in_valid        (slice_in_valid[3]),
    .in_flit         (slice_in_flit[3]),
    .in_credit       (slice_in_credit[3]),
    .out_valid       (slice_out_valid[3]),
    .out_flit        (slice_out_flit[3]),
    .out_credit      (slice_out_credit[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_slot        (cfg_slot),
    .cfg_op          (cfg_op),
    .cfg_size        (cfg_size),
    .cfg_rank        (cfg_rank),
    .cfg_tag         (cfg_tag),
    .cfg_dest        (cfg_dest),
    .sts_busy        (sts_busy[3]),
    .sts_done        (sts_done[3]),
    .sts_done_slot   (sts_done_slot[3]),
    .sts_drop        (sts_drop[3]),
    .sts_drop_cause  (sts_drop_cause[3]),
    .sts_drop_header (sts_drop_header[3]),
    .sts_combine     (sts_combine[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         ({scan_in[7], scan_in[3]}),
    .scan_out        (slice_scan_out[3])
  );

  assign scan_out = {slice_scan_out[3][1], slice_scan_out[2][1], slice_scan_out[1][1], slice_scan_out[0][1],
                     slice_scan_out[3][0], slice_scan_out[2][0], slice_scan_out[1][0], slice_scan_out[0][0]};

endmodule
