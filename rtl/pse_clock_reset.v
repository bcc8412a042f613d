// Clock and reset unit of the engine.
module pse_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,

  input  logic [3:0] slice_event,      // the slice samples an input at the edge after next
  input  logic [3:0] slice_busy,
  input  logic       ingress_wake,
  input  logic       ingress_active,
  input  logic       egress_wake,
  input  logic       egress_active,
  input  logic       setup_wake,
  input  logic       setup_active,

  output logic [3:0] slice_clk,
  output logic       ingress_clk,
  output logic       egress_clk,
  output logic       setup_clk,
  output logic       axi_clk,
  output logic       axi_clk_out,

  output logic [3:0] slice_reset_n,
  output logic       ingress_reset_n,
  output logic       egress_reset_n,
  output logic       setup_reset_n,
  output logic       axi_reset_sync_n,
  output logic       axi_reset_n,
  output logic       axi_core_reset_n,  // core reset seen on axi_clk
  output logic       core_axi_reset_n   // AXI reset seen on clk
);

  // RESET SYNCHRONIZERS
  logic core_reset_sync_n;

  pse_reset_sync u_core_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .reset_n       (core_reset_sync_n)
  );

  pse_reset_sync u_axi_reset_sync (
    .clk           (axi_clk),
    .async_reset_n (axi_rst_n),
    .reset_n       (axi_reset_sync_n)
  );

  // The AXI slave watches the core reset on its own clock.
  logic axi_core_reset_sync_n;

  pse_reset_sync u_axi_core_reset_sync (
    .clk           (axi_clk),
    .async_reset_n (rst_n),
    .reset_n       (axi_core_reset_sync_n)
  );

  // The register unit, the setup gate's wake-up and the divider see the AXI reset on the free-running clock,
  // because axi_clk is stopped while the divider is held.
  logic divider_axi_reset_sync_n;

  pse_reset_sync u_divider_axi_reset_sync (
    .clk           (clk),
    .async_reset_n (axi_rst_n),
    .reset_n       (divider_axi_reset_sync_n)
  );

  // RESET FAN-OUT
  // A synchronizer's output falls without a clock edge, so every use of it outside the synchronizer goes
  // through a register on the user's clock and changes only at that clock's edges.
  logic gate_reset_n;

  always_ff @(posedge clk) begin
    slice_reset_n <= {4{core_reset_sync_n}};
    ingress_reset_n <= core_reset_sync_n;
    egress_reset_n <= core_reset_sync_n;
    setup_reset_n <= core_reset_sync_n;
    gate_reset_n <= core_reset_sync_n;
    core_axi_reset_n <= divider_axi_reset_sync_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_reset_sync_n;
    axi_core_reset_n <= axi_core_reset_sync_n;
  end

  // DIVIDER
  // The divider stops only while both resets are asserted, so axi_clk keeps running through either reset alone.
  logic divider_hold;
  logic divided;
  logic divided_clk;

  assign divider_hold = !gate_reset_n & !core_axi_reset_n;

  always_ff @(posedge clk) begin
    divided <= !divider_hold & !divided;
  end

  pse_clock_buffer u_divider_buffer (
    .clk_in  (divided),
    .clk_out (divided_clk)
  );

  pse_clock_mux u_axi_clk_mux (
    .clk_func    (divided_clk),
    .clk_test    (clk),
    .select_test (test_mode),
    .clk_out     (axi_clk)
  );

  pse_clock_buffer u_axi_clk_out_buffer (
    .clk_in  (axi_clk),
    .clk_out (axi_clk_out)
  );

  // SLICE ENABLES
  // After an event the enable stays up for one more edge, until the slice's registered busy output takes over.
  logic       core_in_reset;
  logic [3:0] slice_enable;
  logic [3:0] slice_linger;

  assign core_in_reset = !gate_reset_n;

  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      slice_enable <= 4'b1111;
      slice_linger <= 4'b0000;
    end else begin
      slice_enable <= slice_event | slice_linger | slice_busy;
      slice_linger <= slice_event;
    end
  end

  // UNIT ENABLES
  // A wake input opens its gate for the very next edge, and the register keeps it open one edge past the last activity.
  logic ingress_enable;
  logic egress_enable;
  logic setup_enable;

  always_ff @(posedge clk) begin
    if (!gate_reset_n) begin
      ingress_enable <= 1'b1;
      egress_enable <= 1'b1;
      setup_enable <= 1'b1;
    end else begin
      ingress_enable <= ingress_wake | ingress_active;
      egress_enable <= egress_wake | egress_active;
      setup_enable <= setup_wake | setup_active;
    end
  end

  // ROOT GATES
  pse_clock_gate u_slice0_gate (
    .clk         (clk),
    .enable      (slice_enable[0] | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[0])
  );

  pse_clock_gate u_slice1_gate (
    .clk         (clk),
    .enable      (slice_enable[1] | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[1])
  );

  pse_clock_gate u_slice2_gate (
    .clk         (clk),
    .enable      (slice_enable[2] | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[2])
  );

  pse_clock_gate u_slice3_gate (
    .clk         (clk),
    .enable      (slice_enable[3] | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (slice_clk[3])
  );

  pse_clock_gate u_ingress_gate (
    .clk         (clk),
    .enable      (ingress_enable | ingress_wake | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (ingress_clk)
  );

  pse_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_enable | egress_wake | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

  pse_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_enable | setup_wake | core_in_reset),
    .test_enable (test_mode),
    .gated_clk   (setup_clk)
  );

endmodule
