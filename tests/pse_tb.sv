`timescale 1ns/1ps

module pse_tb;

  // REGISTER MAP

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_ERR_CLEAR = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_SLOT_OPEN = 16'h0010;
  localparam logic [15:0] REG_DONE = 16'h0020;
  localparam logic [15:0] REG_OPEN = 16'h0030;
  localparam logic [15:0] REG_ERR_COUNT = 16'h0040;
  localparam logic [15:0] REG_ERR_HEADER = 16'h0050;
  localparam logic [15:0] REG_ERR_CAUSE = 16'h0060;
  localparam logic [15:0] REG_COMBINES = 16'h0070;
  localparam logic [15:0] REG_DESC = 16'h1000;
  localparam logic [15:0] REG_ROUTE = 16'h2000;
  localparam logic [31:0] ID_VALUE = 32'h50534531;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int IN_DEPTH = 6;
  localparam int OUT_DEPTH = 8;
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_SCANS = 512;
  localparam int AXI_BOUND = 4000;         // clk cycles for one AXI transaction

  localparam logic [1:0] KIND_CONTRIB = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_RESULT = 2'd2;

  // CLOCK, RESETS AND TIME

  real period_ns = 1.1765;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  wire axi_clk_out;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1765;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  logic [3:0] in_valid = 4'h0;
  logic [159:0] in_flit [4] = '{default: '0};
  wire [3:0] in_credit;
  wire [3:0] out_valid;
  wire [159:0] out_flit [4];
  logic [3:0] out_credit = 4'h0;

  logic [15:0] axi_awaddr = 16'h0000;
  logic axi_awvalid = 1'b0;
  wire axi_awready;
  logic [31:0] axi_wdata = 32'h0;
  logic [3:0] axi_wstrb = 4'h0;
  logic axi_wvalid = 1'b0;
  wire axi_wready;
  wire [1:0] axi_bresp;
  wire axi_bvalid;
  logic axi_bready = 1'b0;
  logic [15:0] axi_araddr = 16'h0000;
  logic axi_arvalid = 1'b0;
  wire axi_arready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_rvalid;
  logic axi_rready = 1'b0;

  pse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .axi_clk_out(axi_clk_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fab_in0_valid(in_valid[0]),
    .fab_in0_flit(in_flit[0]),
    .fab_in0_credit(in_credit[0]),
    .fab_in1_valid(in_valid[1]),
    .fab_in1_flit(in_flit[1]),
    .fab_in1_credit(in_credit[1]),
    .fab_in2_valid(in_valid[2]),
    .fab_in2_flit(in_flit[2]),
    .fab_in2_credit(in_credit[2]),
    .fab_in3_valid(in_valid[3]),
    .fab_in3_flit(in_flit[3]),
    .fab_in3_credit(in_credit[3]),
    .fab_out0_valid(out_valid[0]),
    .fab_out0_flit(out_flit[0]),
    .fab_out0_credit(out_credit[0]),
    .fab_out1_valid(out_valid[1]),
    .fab_out1_flit(out_flit[1]),
    .fab_out1_credit(out_credit[1]),
    .fab_out2_valid(out_valid[2]),
    .fab_out2_flit(out_flit[2]),
    .fab_out2_credit(out_credit[2]),
    .fab_out3_valid(out_valid[3]),
    .fab_out3_flit(out_flit[3]),
    .fab_out3_credit(out_credit[3]),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready)
  );

  // RUN CONTROL

  string test_name = "";
  int seed = 1;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR %s: %s at %0.3f ns, cycle %0d", test_name, message, $realtime, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic string flit_text(input logic [159:0] value);
    return $sformatf("kind %0d slot %0d stage %0d dst %0d src %0d tag %0d data %h", value[31:30], value[29:25],
                     value[24:22], value[21:14], value[13:6], value[5:0], value[159:32]);
  endfunction

  function automatic logic [31:0] make_header(input logic [1:0] kind, input int slot, input int stage, input int destination,
                                              input int source, input int tag);
    return {kind, slot[4:0], stage[2:0], destination[7:0], source[7:0], tag[5:0]};
  endfunction

  function automatic logic [159:0] random_elements();
    return {$urandom(), $urandom(), $urandom(), $urandom(), 32'h0};
  endfunction

  // CASE RECORDS

  logic [287:0] records [MAX_RECORDS];
  int record_scan [MAX_RECORDS];
  int record_count = 0;

  int scan_count = 0;
  int scan_slot [MAX_SCANS];
  int scan_size [MAX_SCANS];
  int scan_tag [MAX_SCANS];
  logic [3:0] scan_mask [MAX_SCANS];
  int scan_combines [MAX_SCANS][4];
  int local_record [MAX_SCANS][4];
  int send_record [MAX_SCANS][4][8];
  int send_first [MAX_SCANS];
  int send_count [MAX_SCANS];
  int expect_first [MAX_SCANS];
  int expect_count [MAX_SCANS];
  int scan_remaining [MAX_SCANS];
  longint scan_progress [MAX_SCANS];
  int desc_owner [128] = '{default: -1};   // last scan that wrote each descriptor entry
  int route_owner [256] = '{default: -1};  // last scan that wrote each route entry
  int left_open [128] = '{default: -1};    // scan whose slot a SLOT_OPEN opened after a core reset

  function automatic logic [7:0] record_kind(input int index);
    return records[index][287:280];
  endfunction

  function automatic int record_slice(input int index);
    return int'(records[index][279:272]);
  endfunction

  function automatic logic [159:0] record_flit(input int index);
    return records[index][159:0];
  endfunction

  function automatic int local_rank(input int scan, input int slice);
    return int'(records[local_record[scan][slice]][177:170]);
  endfunction

  task automatic load_cases(input string name, output int first, output int count);
    string path;
    int index;
    int scan;
    path = {"tests/cases/", name, ".hex"};
    records[record_count] = '0;
    $readmemh(path, records, record_count);
    if (record_kind(record_count) != 8'h01)
      fail({"no scans read from ", path});
    first = scan_count;
    scan = -1;
    for (index = record_count; index < MAX_RECORDS; index++) begin
      logic [287:0] entry;
      int slice;
      entry = records[index];
      slice = int'(entry[279:272]);
      if (entry[287:280] == 8'hFF)
        break;
      if (entry[287:280] == 8'h01) begin
        scan = scan_count;
        scan_count++;
        if (scan_count > MAX_SCANS)
          fail("too many scans");
        scan_size[scan] = int'(entry[231:224]) + 1;
        scan_slot[scan] = int'(entry[247:240]);
        scan_tag[scan] = int'(entry[255:248]);
        scan_mask[scan] = entry[163:160];
        for (int j = 0; j < 4; j++) begin
          scan_combines[scan][j] = int'(entry[192 + 8 * j +: 8]);
          local_record[scan][j] = -1;
          for (int stage = 0; stage < 8; stage++)
            send_record[scan][j][stage] = -1;
        end
        send_first[scan] = -1;
        send_count[scan] = 0;
        expect_first[scan] = -1;
        expect_count[scan] = 0;
        scan_remaining[scan] = 0;
      end else if (scan < 0 || slice > 3) begin
        fail($sformatf("%s: record %0d out of place", path, index - record_count));
      end else if (entry[287:280] == 8'h02) begin
        local_record[scan][slice] = index;
      end else if (entry[287:280] == 8'h03) begin
        if (send_first[scan] < 0)
          send_first[scan] = index;
        send_count[scan]++;
        send_record[scan][slice][int'(entry[24:22])] = index;
      end else if (entry[287:280] == 8'h04) begin
        if (expect_first[scan] < 0)
          expect_first[scan] = index;
        expect_count[scan]++;
      end else begin
        fail($sformatf("%s: record %0d has kind %h", path, index - record_count, entry[287:280]));
      end
      record_scan[index] = scan;
    end
    if (index >= MAX_RECORDS)
      fail({"no end record in ", path});
    record_count = index + 1;
    count = scan_count - first;
  endtask

  // FABRIC INGRESS

  logic [159:0] in_queue [4][$];
  int in_credits [4] = '{default: 0};
  logic [7:0] in_credit_line [4] = '{default: '0};
  int in_turnaround [4] = '{default: 2};   // clk cycles from a credit pulse to the flit it pays for
  bit in_granted [4] = '{default: 1'b0};
  bit garbage_in_reset = 1'b0;
  bit shifting = 1'b0;                     // shift mode, in which reset values are not checked
  bit random_idle_data = 1'b0;
  int unsteer_percent = 0;
  int reset_cycles = 0;

  function automatic int popcount8(input logic [7:0] value);
    int total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      total += int'(value[bit_index]);
    return total;
  endfunction

  function automatic int flit_port(input logic [159:0] value);
    int port;
    port = int'(value[15:14]);
    if (unsteer_percent > 0 && $urandom_range(99) < unsteer_percent)
      port = (port + $urandom_range(1, 3)) % 4;
    return port;
  endfunction

  task automatic push_flit(input int port, input logic [159:0] value);
    in_queue[port].push_back(value);
  endtask

  task automatic push_steered(input logic [159:0] value);
    in_queue[flit_port(value)].push_back(value);
  endtask

  task automatic push_record(input int index);
    if (index < 0 || index >= record_count)
      fail($sformatf("no case record %0d", index));
    push_steered(record_flit(index));
  endtask

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      int usable;
      if (!rst_n || shifting) begin
        in_credit_line[port] = '0;
        in_credits[port] = 0;
        in_granted[port] = 1'b0;
        if (reset_cycles > 2 && in_credit[port] && !shifting)
          fail($sformatf("credit pulse on fab_in%0d during the core reset", port));
      end else begin
        in_credit_line[port] = {in_credit_line[port][6:0], in_credit[port]};
        if (in_credit[port])
          in_granted[port] = 1'b1;
        usable = in_turnaround[port];
        in_credits[port] += int'(in_credit_line[port][usable]);
        if (in_credits[port] + popcount8(in_credit_line[port] & ((8'd1 << usable) - 8'd1)) > IN_DEPTH)
          fail($sformatf("fab_in%0d granted more than %0d credits", port, IN_DEPTH));
      end

      // Drive the next flit
      in_valid[port] = 1'b0;
      if (garbage_in_reset && (!rst_n || !in_granted[port])) begin
        in_valid[port] = 1'($urandom_range(1));
        in_flit[port] = {random_elements(), $urandom()};
      end else if (rst_n && in_credits[port] > 0 && in_queue[port].size() > 0) begin
        in_flit[port] = in_queue[port].pop_front();
        in_valid[port] = 1'b1;
        in_credits[port]--;
      end else if (random_idle_data) begin
        in_flit[port] = {random_elements(), $urandom()};
      end
    end
  end

  // FABRIC EGRESS AND SCOREBOARD

  int expect_queue [128][$];
  int expected_total = 0;
  int out_occupancy [4] = '{default: 0};
  longint out_free_due [4][$];
  int out_grant_pending [4] = '{default: 0};
  int out_turnaround [4] = '{default: 1};  // clk cycles from a received flit to its credit pulse
  int out_extra [4] = '{default: 0};       // random extra delay of each credit pulse
  bit out_withhold [4] = '{default: 1'b0};
  int out_allow [4] = '{default: 0};       // credits returned while withheld
  int out_received [4] = '{default: 0};
  int released_cycles = 0;
  bit burst_armed = 1'b0;
  longint burst_first = -1;
  longint burst_last = -1;
  real burst_first_ns = 0.0;
  real burst_last_ns = 0.0;
  int burst_flits = 0;

  task automatic receive(input int port, input logic [159:0] value);
    int slot;
    int index;
    int entry;
    int scan;
    logic [159:0] wanted;
    slot = int'(value[29:25]);
    index = port * 32 + slot;
    if (out_occupancy[port] >= OUT_DEPTH)
      fail($sformatf("fab_out%0d sent a flit without a credit: %s", port, flit_text(value)));
    out_occupancy[port]++;
    out_free_due[port].push_back(cycle + out_turnaround[port] + $urandom_range(out_extra[port]));
    out_received[port]++;
    if (expect_queue[index].size() == 0)
      fail($sformatf("unexpected flit on fab_out%0d: %s", port, flit_text(value)));
    entry = expect_queue[index].pop_front();
    wanted = record_flit(entry);
    if (value !== wanted) begin
      $display("expected %s", flit_text(wanted));
      $display("received %s", flit_text(value));
      fail($sformatf("flit mismatch on fab_out%0d", port));
    end
    expected_total--;
    scan = record_scan[entry];
    scan_remaining[scan]--;
    scan_progress[scan] = cycle;
    if (records[entry][224])
      push_steered(value);
    if (burst_armed) begin
      if (burst_first < 0) begin
        burst_first = cycle;
        burst_first_ns = $realtime;
      end
      if (value[31:30] == KIND_RESULT) begin
        burst_last = cycle;
        burst_last_ns = $realtime;
      end
      burst_flits++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n)
      reset_cycles++;
    else
      reset_cycles = 0;
    if (rst_n)
      released_cycles++;
    else
      released_cycles = 0;
    for (int port = 0; port < 4; port++) begin
      if (!rst_n || shifting) begin
        if (reset_cycles > 2 && out_valid[port] && !shifting)
          fail($sformatf("fab_out%0d valid during the core reset", port));
      end else if (out_valid[port]) begin
        receive(port, out_flit[port]);
      end

      // The fabric sees the reset end through its own synchronizer and then grants its depth.
      if (released_cycles == 3)
        out_grant_pending[port] = OUT_DEPTH;
      out_credit[port] = 1'b0;
      if (!rst_n || shifting) begin
        out_grant_pending[port] = 0;
      end else if (out_grant_pending[port] > 0) begin
        out_credit[port] = 1'b1;
        out_grant_pending[port]--;
      end else if ((!out_withhold[port] || out_allow[port] > 0) && out_free_due[port].size() > 0 &&
                   out_free_due[port][0] <= cycle) begin
        void'(out_free_due[port].pop_front());
        out_occupancy[port]--;
        out_credit[port] = 1'b1;
        if (out_withhold[port])
          out_allow[port]--;
      end
    end
  end

  task automatic arm_scan(input int scan);
    for (int index = expect_first[scan]; index < expect_first[scan] + expect_count[scan]; index++) begin
      expect_queue[record_slice(index) * 32 + scan_slot[scan]].push_back(index);
      expected_total++;
    end
    scan_remaining[scan] = expect_count[scan];
    scan_progress[scan] = cycle;
  endtask

  // LINK RESTART

  int epoch = 0;

  always @(negedge rst_n) begin
    epoch++;
    for (int port = 0; port < 4; port++) begin
      in_queue[port].delete();
      out_free_due[port].delete();
      out_occupancy[port] = 0;
    end
    for (int index = 0; index < 128; index++) begin
      expect_queue[index].delete();
      left_open[index] = -1;
    end
    expected_total = 0;
    for (int scan = 0; scan < scan_count; scan++)
      scan_remaining[scan] = 0;
  end

  task automatic wait_link_up();
    longint start = cycle;
    while (in_credits[0] != IN_DEPTH || in_credits[1] != IN_DEPTH || in_credits[2] != IN_DEPTH ||
           in_credits[3] != IN_DEPTH) begin
      @(negedge clk);
      if (cycle - start > 200)
        fail($sformatf("ingress credits after reset %0d %0d %0d %0d, not %0d each", in_credits[0], in_credits[1],
                       in_credits[2], in_credits[3], IN_DEPTH));
    end
    while (out_grant_pending[0] + out_grant_pending[1] + out_grant_pending[2] + out_grant_pending[3] > 0)
      @(negedge clk);
  endtask

  task automatic wait_ingress_drained(input int bound);
    longint start = cycle;
    while (in_queue[0].size() + in_queue[1].size() + in_queue[2].size() + in_queue[3].size() > 0 ||
           in_credits[0] + in_credits[1] + in_credits[2] + in_credits[3] != 4 * IN_DEPTH) begin
      @(negedge clk);
      if (cycle - start > bound)
        fail($sformatf("ingress did not drain: queued %0d %0d %0d %0d, credits %0d %0d %0d %0d", in_queue[0].size(),
                       in_queue[1].size(), in_queue[2].size(), in_queue[3].size(), in_credits[0], in_credits[1],
                       in_credits[2], in_credits[3]));
    end
  endtask

  // AXI MASTER

  bit axi_random = 1'b0;   // random channel order, gaps and response stalls
  bit axi_locked = 1'b0;
  bit axi_edge_seen = 1'b0;

  int axi_epoch = 0;
  int write_epoch = 0;     // core reset epoch in which the last write had its first half accepted

  always @(negedge axi_rst_n) begin
    axi_epoch++;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  end

  task automatic lock_axi();
    while (axi_locked)
      @(negedge clk);
    axi_locked = 1'b1;
  endtask

  task automatic unlock_axi();
    axi_locked = 1'b0;
  endtask

  // Inputs change at the clk falling edge after an axi_clk_out rising edge, and outputs are
  // read at the next falling edge, so both are settled a full clk cycle away from any edge.
  task automatic axi_drive_point();
    @(posedge axi_clk_out);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit completed);
    int aw_wait;
    int w_wait;
    bit aw_done;
    bit w_done;
    bit b_done;
    longint start;
    aw_wait = axi_random ? $urandom_range(3) : 0;
    w_wait = axi_random ? $urandom_range(3) : 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    completed = 1'b0;
    response = 2'b11;
    start = cycle;
    while (!b_done) begin
      axi_drive_point();
      if (!axi_rst_n)
        return;
      axi_awaddr = address;
      axi_awvalid = !aw_done && aw_wait == 0;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_wvalid = !w_done && w_wait == 0;
      axi_bready = axi_random ? ($urandom_range(2) != 0) : 1'b1;
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      @(negedge clk);
      if (!axi_rst_n)
        return;
      if (!aw_done && !w_done && ((axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)))
        write_epoch = epoch;
      if (axi_awvalid && axi_awready)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready)
        w_done = 1'b1;
      if (axi_bvalid && axi_bready) begin
        b_done = 1'b1;
        response = axi_bresp;
      end
      if (cycle - start > AXI_BOUND)
        fail($sformatf("no write response from %h", address));
    end
    completed = 1'b1;
    axi_drive_point();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit completed);
    int ar_wait;
    bit ar_done;
    bit r_done;
    longint start;
    ar_wait = axi_random ? $urandom_range(3) : 0;
    ar_done = 1'b0;
    r_done = 1'b0;
    completed = 1'b0;
    response = 2'b11;
    data = 32'hx;
    start = cycle;
    while (!r_done) begin
      axi_drive_point();
      if (!axi_rst_n)
        return;
      axi_araddr = address;
      axi_arvalid = !ar_done && ar_wait == 0;
      axi_rready = axi_random ? ($urandom_range(2) != 0) : 1'b1;
      if (ar_wait > 0)
        ar_wait--;
      @(negedge clk);
      if (!axi_rst_n)
        return;
      if (axi_arvalid && axi_arready)
        ar_done = 1'b1;
      if (axi_rvalid && axi_rready) begin
        r_done = 1'b1;
        response = axi_rresp;
        data = axi_rdata;
      end
      if (cycle - start > AXI_BOUND)
        fail($sformatf("no read response from %h", address));
    end
    completed = 1'b1;
    axi_drive_point();
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // A write and a read presented in one cycle
  task automatic axi_write_read(input logic [15:0] write_address, input logic [31:0] data, input logic [15:0] read_address,
                                output logic [1:0] write_response, output logic [1:0] read_response,
                                output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    longint start;
    {aw_done, w_done, b_done, ar_done, r_done} = '0;
    start = cycle;
    while (!(b_done && r_done)) begin
      axi_drive_point();
      axi_awaddr = write_address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_araddr = read_address;
      axi_awvalid = !aw_done;
      axi_wvalid = !w_done;
      axi_arvalid = !ar_done;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      @(negedge clk);
      if (axi_awvalid && axi_awready)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready)
        w_done = 1'b1;
      if (axi_arvalid && axi_arready)
        ar_done = 1'b1;
      if (axi_bvalid && axi_bready) begin
        b_done = 1'b1;
        write_response = axi_bresp;
      end
      if (axi_rvalid && axi_rready) begin
        r_done = 1'b1;
        read_response = axi_rresp;
        read_data = axi_rdata;
      end
      if (cycle - start > AXI_BOUND)
        fail("no response to a write and read presented together");
    end
    axi_drive_point();
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
  endtask

  // One half of a write held back while a read waits behind it
  task automatic axi_half_write_read(input bit address_first, input logic [15:0] address, input logic [31:0] data,
                                     output logic [1:0] write_response, output logic [1:0] read_response,
                                     output logic [31:0] read_data);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit ar_done;
    bit r_done;
    int step;
    longint start;
    {aw_done, w_done, b_done, ar_done, r_done} = '0;
    step = 0;
    start = cycle;
    while (!(b_done && r_done)) begin
      axi_drive_point();
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      axi_araddr = address;
      axi_awvalid = !aw_done && (address_first || step >= 8);
      axi_wvalid = !w_done && (!address_first || step >= 8);
      axi_arvalid = !ar_done && step >= 1;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      step++;
      @(negedge clk);
      if (axi_awvalid && axi_awready)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready)
        w_done = 1'b1;
      if (axi_arvalid && axi_arready)
        ar_done = 1'b1;
      if (axi_bvalid && axi_bready) begin
        b_done = 1'b1;
        write_response = axi_bresp;
      end
      if (axi_rvalid && axi_rready) begin
        r_done = 1'b1;
        read_response = axi_rresp;
        read_data = axi_rdata;
        if (!(aw_done && w_done))
          fail("a read completed while one half of a write was held");
      end
      if (cycle - start > AXI_BOUND)
        fail("no response to a half-held write and a read");
    end
    axi_drive_point();
    {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
  endtask

  // Locked register access that must answer OKAY
  // A core reset during the access ends its caller's scan, so it is not an error here.
  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bit completed;
    int my_epoch;
    int my_axi_epoch;
    my_epoch = epoch;
    my_axi_epoch = axi_epoch;
    lock_axi();
    axi_write(address, data, 4'hF, response, completed);
    unlock_axi();
    if ((!completed || response !== OKAY) && epoch == my_epoch && axi_epoch == my_axi_epoch)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    int my_epoch;
    int my_axi_epoch;
    my_epoch = epoch;
    my_axi_epoch = axi_epoch;
    lock_axi();
    axi_read(address, data, response, completed);
    unlock_axi();
    if ((!completed || response !== OKAY) && epoch == my_epoch && axi_epoch == my_axi_epoch)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic reg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFFFFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // AXI protocol monitor, sampled at the same point as the master
  int writes_open = 0;
  int data_open = 0;
  int reads_open = 0;
  int core_reset_samples = 0;
  int axi_reset_samples = 0;
  bit b_stalled = 1'b0;
  bit r_stalled = 1'b0;
  logic [1:0] b_held = 2'b00;
  logic [33:0] r_held = '0;

  always @(posedge axi_clk_out)
    axi_edge_seen <= 1'b1;

  always @(negedge clk) begin
    if (axi_edge_seen && !axi_clk_out && !shifting) begin
      axi_edge_seen = 1'b0;
      core_reset_samples = rst_n ? 0 : core_reset_samples + 1;
      axi_reset_samples = axi_rst_n ? 0 : axi_reset_samples + 1;
      if (axi_reset_samples > 0) begin
        writes_open = 0;
        data_open = 0;
        reads_open = 0;
        b_stalled = 1'b0;
        r_stalled = 1'b0;
      end
      if (axi_reset_samples > 1 && (axi_bvalid || axi_rvalid))
        fail("BVALID or RVALID during the AXI reset");
      if ((axi_reset_samples > 1 || core_reset_samples > 2) && (axi_awready || axi_wready || axi_arready))
        fail("AXI ready during a reset");
      if (axi_reset_samples == 0) begin
        if (b_stalled && (!axi_bvalid || axi_bresp !== b_held))
          fail("BVALID or BRESP changed before BREADY");
        if (r_stalled && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_held))
          fail("RVALID, RRESP or RDATA changed before RREADY");
        if (axi_bvalid && (writes_open == 0 || data_open == 0))
          fail("BVALID without a write");
        if (axi_rvalid && reads_open == 0)
          fail("RVALID without a read");
        if (axi_bvalid && axi_bresp !== OKAY && axi_bresp !== SLVERR)
          fail($sformatf("BRESP %b", axi_bresp));
        if (axi_rvalid && axi_rresp !== OKAY && axi_rresp !== SLVERR)
          fail($sformatf("RRESP %b", axi_rresp));
        if (axi_rvalid && axi_rresp === SLVERR && axi_rdata !== 32'h0)
          fail($sformatf("SLVERR read returns %h, not 0", axi_rdata));
        if (axi_awvalid && axi_awready)
          writes_open++;
        if (axi_wvalid && axi_wready)
          data_open++;
        if (axi_arvalid && axi_arready)
          reads_open++;
        if (axi_bvalid && axi_bready) begin
          writes_open--;
          data_open--;
        end
        if (axi_rvalid && axi_rready)
          reads_open--;
        if (writes_open > 1 || data_open > 1 || reads_open > 1)
          fail("more than one AXI transaction of a kind accepted");
        b_stalled = axi_bvalid && !axi_bready;
        b_held = axi_bresp;
        r_stalled = axi_rvalid && !axi_rready;
        r_held = {axi_rresp, axi_rdata};
      end
    end
  end

  // The divider is held while both resets are asserted, so axi_clk_out stands still.
  int both_reset_cycles = 0;
  logic held_axi_clock = 1'b0;

  always @(negedge clk) begin
    if (!rst_n && !axi_rst_n && !test_mode) begin
      both_reset_cycles++;
      if (both_reset_cycles > 3 && axi_clk_out !== held_axi_clock)
        fail("axi_clk_out toggles while both resets are asserted");
      held_axi_clock = axi_clk_out;
    end else begin
      both_reset_cycles = 0;
    end
  end

  // RESETS
  // Resets change early in a clk cycle, so the master and the fabric, which sample at falling edges,
  // see the same state as the next rising edge. A release follows a rising edge, so a reset held over
  // N edges is exactly N cycles long.

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * (0.1 + 0.3 * $urandom_range(100) / 100.0));
    rst_n = 1'b0;
  endtask

  // The first flit after a core reset goes out as soon as a credit allows, to a closed slot.
  bit first_flit_armed = 1'b0;
  logic [159:0] first_flit = '0;

  task automatic release_core_reset();
    #(period_ns * 0.125);
    rst_n = 1'b1;
    if (first_flit_armed) begin
      first_flit = {$urandom(), $urandom(), $urandom(), $urandom(), 2'b00, 5'd31, 3'd0, 8'd0, 8'($urandom()),
                    6'($urandom())};
      in_queue[0].push_back(first_flit);
    end
  endtask

  task automatic release_axi_reset();
    #(period_ns * 0.125);
    axi_rst_n = 1'b1;
  endtask

  // Both resets at once: the AXI reset outlasts the core reset by 8 axi_clk cycles.
  task automatic reset_both(input int core_cycles, input int axi_extra);
    assert_core_reset();
    axi_rst_n = 1'b0;
    repeat (core_cycles) @(posedge clk);
    release_core_reset();
    repeat (axi_extra) @(posedge axi_clk_out);
    release_axi_reset();
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    release_core_reset();
    repeat (8 + $urandom_range(2)) @(posedge axi_clk_out);
    release_axi_reset();
    wait_link_up();
  endtask

  task automatic reset_axi(input int axi_cycles);
    @(posedge clk);
    #(period_ns * 0.25);
    axi_rst_n = 1'b0;
    repeat (axi_cycles) @(posedge axi_clk_out);
    release_axi_reset();
  endtask

  // SCANS

  int gap_max = 0;
  int early_percent = 0;
  bit rewrite_tables = 1'b1;
  int active_workers = 0;

  function automatic logic [15:0] desc_address(input int scan, input int slice, input bit high);
    return REG_DESC + 16'((slice * 32 + scan_slot[scan]) * 8 + (high ? 4 : 0));
  endfunction

  task automatic open_scan(input int scan, input bit write_tables, output bit opened);
    int my_epoch;
    logic [1:0] response;
    bit completed;
    my_epoch = epoch;
    opened = 1'b0;
    lock_axi();
    for (int slice = 0; slice < 4; slice++) begin
      int entry;
      int rank;
      if (!scan_mask[scan][slice])
        continue;
      entry = local_record[scan][slice];
      rank = local_rank(scan, slice);
      if (write_tables || desc_owner[slice * 32 + scan_slot[scan]] != scan) begin
        axi_write(desc_address(scan, slice, 0), records[entry][191:160], 4'hF, response, completed);
        if (epoch != my_epoch)
          break;
        if (response !== OKAY)
          fail("descriptor write refused");
        axi_write(desc_address(scan, slice, 1), records[entry][223:192], 4'hF, response, completed);
        if (epoch != my_epoch)
          break;
        if (response !== OKAY)
          fail("descriptor write refused");
        desc_owner[slice * 32 + scan_slot[scan]] = scan;
      end
      if (write_tables || route_owner[rank] != scan) begin
        axi_write(REG_ROUTE + 16'(rank * 4), records[entry][255:224], 4'hF, response, completed);
        if (epoch != my_epoch)
          break;
        if (response !== OKAY)
          fail("route write refused");
        route_owner[rank] = scan;
      end

      // A SLOT_OPEN that is presented during a core reset is accepted and performed after it. The slot
      // then stays open, so the next run of the scan must not open it again.
      if (left_open[slice * 32 + scan_slot[scan]] == scan) begin
        left_open[slice * 32 + scan_slot[scan]] = -1;
      end else begin
        axi_write(REG_SLOT_OPEN, 32'((slice << 5) | scan_slot[scan]), 4'hF, response, completed);
        if (epoch != my_epoch) begin
          if (completed && write_epoch == epoch) begin
            if (response !== OKAY)
              fail($sformatf("SLOT_OPEN accepted after the core reset answered %b", response));
            left_open[slice * 32 + scan_slot[scan]] = scan;
          end
          break;
        end
        if (response !== OKAY)
          fail("SLOT_OPEN refused");
      end

      // The B response follows the context into the slice, so the slot reads open at once.
      if ($urandom_range(3) == 0) begin
        logic [31:0] open;
        axi_read(REG_OPEN + 16'(4 * slice), open, response, completed);
        if (epoch != my_epoch)
          break;
        if (response !== OKAY || !open[scan_slot[scan]])
          fail($sformatf("OPEN_%0d reads %h after slot %0d opened", slice, open, scan_slot[scan]));
      end
    end
    unlock_axi();
    if (epoch == my_epoch) begin
      arm_scan(scan);
      opened = 1'b1;
    end
  endtask

  task automatic send_scan(input int scan, input int order, input bit with_contribs = 1'b1);
    int flits [$];
    int my_epoch;
    my_epoch = epoch;
    for (int slice = 0; slice < 4; slice++)
      if (scan_mask[scan][slice] && with_contribs)
        flits.push_back(local_record[scan][slice]);
    for (int index = send_first[scan]; index < send_first[scan] + send_count[scan] && send_first[scan] >= 0; index++) begin
      if (order == 1)
        flits.push_front(index);
      else
        flits.push_back(index);
    end
    if (order == 2)
      flits.shuffle();
    foreach (flits[position]) begin
      if (epoch != my_epoch)
        return;
      push_record(flits[position]);
      scan_progress[scan] = cycle;
      if (gap_max > 0)
        wait_cycles($urandom_range(gap_max));
    end
  endtask

  task automatic wait_scan(input int scan, input int bound);
    int my_epoch;
    my_epoch = epoch;
    while (scan_remaining[scan] > 0 && epoch == my_epoch) begin
      @(negedge clk);
      if (out_withhold[0] || out_withhold[1] || out_withhold[2] || out_withhold[3])
        scan_progress[scan] = cycle;
      if (cycle - scan_progress[scan] > bound) begin
        for (int slice = 0; slice < 4; slice++)
          if (scan_mask[scan][slice] && expect_queue[slice * 32 + scan_slot[scan]].size() > 0)
            $display("owed by slice %0d: %s", slice, flit_text(record_flit(expect_queue[slice * 32 + scan_slot[scan]][0])));
        fail($sformatf("scan %0d (slot %0d, N %0d) stalled with %0d flits owed", scan, scan_slot[scan], scan_size[scan],
                       scan_remaining[scan]));
      end
    end
  endtask

  // DONE is set when the RESULT leaves the slice, so it may trail the flit by a few cycles.
  task automatic finish_scan(input int scan);
    int my_epoch;
    my_epoch = epoch;
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0] done;
      logic [31:0] open;
      int tries;
      if (!scan_mask[scan][slice])
        continue;
      tries = 0;
      done = 32'h0;
      while (!done[scan_slot[scan]]) begin
        reg_read(REG_DONE + 16'(4 * slice), done);
        if (epoch != my_epoch)
          return;
        tries++;
        if (tries > 8)
          fail($sformatf("DONE_%0d bit %0d not set after the RESULT", slice, scan_slot[scan]));
      end
      reg_read(REG_OPEN + 16'(4 * slice), open);
      if (epoch != my_epoch)
        return;
      if (open[scan_slot[scan]])
        fail($sformatf("OPEN_%0d bit %0d still set after the RESULT", slice, scan_slot[scan]));
      reg_write(REG_DONE + 16'(4 * slice), 32'h1 << scan_slot[scan]);
      if (epoch != my_epoch)
        return;
      if ($urandom_range(3) == 0) begin
        reg_read(REG_DONE + 16'(4 * slice), done);
        if (epoch == my_epoch && done[scan_slot[scan]])
          fail($sformatf("DONE_%0d bit %0d not cleared", slice, scan_slot[scan]));
      end
    end
  endtask

  task automatic run_scan(input int scan, output bit completed);
    int my_epoch;
    bit opened;
    my_epoch = epoch;
    completed = 1'b0;
    open_scan(scan, rewrite_tables, opened);
    if (!opened)
      return;
    send_scan(scan, $urandom_range(99) < early_percent ? $urandom_range(1, 2) : 0);
    wait_scan(scan, 20000);
    if (epoch != my_epoch)
      return;
    finish_scan(scan);
    completed = epoch == my_epoch;
  endtask

  // Scans that share a slot run in file order, so a slot is reopened only after its last scan is done.
  task automatic slot_worker(input int slot, input int first, input int count);
    bit completed;
    for (int scan = first; scan < first + count; scan++) begin
      if (scan_slot[scan] != slot)
        continue;
      run_scan(scan, completed);
      if (!completed)
        break;
    end
    active_workers--;
  endtask

  task automatic run_batch(input int first, input int count);
    for (int slot = 0; slot < 32; slot++) begin
      automatic int worker_slot = slot;
      bit used;
      used = 1'b0;
      for (int scan = first; scan < first + count; scan++)
        used |= scan_slot[scan] == slot;
      if (!used)
        continue;
      active_workers++;
      fork
        slot_worker(worker_slot, first, count);
      join_none
    end
    while (active_workers > 0)
      @(negedge clk);
  endtask

  function automatic int batch_combines(input int first, input int count, input int slice);
    int total = 0;
    for (int scan = first; scan < first + count; scan++)
      if (scan_mask[scan][slice])
        total += scan_combines[scan][slice];
    return total;
  endfunction

  task automatic read_combines(output logic [31:0] values [4]);
    for (int slice = 0; slice < 4; slice++)
      reg_read(REG_COMBINES + 16'(4 * slice), values[slice]);
  endtask

  task automatic check_combines(input logic [31:0] baseline [4], input int first, input int count);
    logic [31:0] after [4];
    read_combines(after);
    for (int slice = 0; slice < 4; slice++)
      if (after[slice] - baseline[slice] !== 32'(batch_combines(first, count, slice)))
        fail($sformatf("COMBINES_%0d advanced by %0d, expected %0d", slice, after[slice] - baseline[slice],
                       batch_combines(first, count, slice)));
  endtask

  task automatic check_no_drops();
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0] count;
      logic [31:0] header;
      logic [31:0] cause;
      reg_read(REG_ERR_COUNT + 16'(4 * slice), count);
      reg_read(REG_ERR_HEADER + 16'(4 * slice), header);
      reg_read(REG_ERR_CAUSE + 16'(4 * slice), cause);
      if (count != 0 || cause != 0)
        fail($sformatf("slice %0d dropped %0d flits, the first with cause %h: %s", slice, count, cause,
                       flit_text({128'h0, header})));
    end
  endtask

  task automatic check_drops(input int slice, input int count, input logic [31:0] header, input int cause);
    reg_check(REG_ERR_COUNT + 16'(4 * slice), 32'(count));
    reg_check(REG_ERR_HEADER + 16'(4 * slice), header);
    reg_check(REG_ERR_CAUSE + 16'(4 * slice), 32'h80000000 | 32'(cause));
  endtask

  // Every port idle, every credit home and no flit owed
  task automatic check_quiet();
    wait_ingress_drained(5000);
    wait_cycles(40);
    if (expected_total != 0)
      fail($sformatf("%0d flits still owed", expected_total));
    for (int port = 0; port < 4; port++)
      if (out_occupancy[port] != 0 || out_free_due[port].size() != 0)
        fail($sformatf("fab_out%0d buffer holds %0d flits", port, out_occupancy[port]));
  endtask

  // THROUGHPUT BURST

  // All CONTRIBs go first, and their stage-0 sends drain. The partials then go out stage by stage,
  // round robin over the slots, so each meets a slot that is ready. The window runs from the first
  // flit of the burst to its last RESULT, plus one cycle. Both are the first flit of an egress job,
  // so each trails its combine by the same latency, and the window spans exactly the combines.
  task automatic throughput_burst(input int first, input int count, output real gbps, output int window);
    int combines;
    int stage_zero;
    longint start;
    combines = 0;
    for (int slice = 0; slice < 4; slice++)
      combines += batch_combines(first, count, slice);
    stage_zero = expected_total;
    for (int scan = first; scan < first + count; scan++) begin
      for (int index = expect_first[scan]; index < expect_first[scan] + expect_count[scan]; index++)
        if (records[index][31:30] == KIND_PARTIAL && records[index][24:22] == 3'd0)
          stage_zero--;
      for (int slice = 0; slice < 4; slice++)
        if (scan_mask[scan][slice])
          push_record(local_record[scan][slice]);
    end
    start = cycle;
    while (expected_total > stage_zero) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail("stage-0 sends of the burst did not arrive");
    end
    wait_ingress_drained(2000);
    wait_cycles(50);

    burst_first = -1;
    burst_last = -1;
    burst_flits = 0;
    burst_armed = 1'b1;
    for (int stage = 0; stage < 8; stage++)
      for (int scan = first; scan < first + count; scan++)
        for (int slice = 0; slice < 4; slice++)
          if (scan_mask[scan][slice] && send_record[scan][slice][stage] >= 0)
            push_record(send_record[scan][slice][stage]);
    start = cycle;
    while (expected_total > 0) begin
      @(negedge clk);
      if (cycle - start > 50000)
        fail("burst did not complete");
    end
    burst_armed = 1'b0;
    window = int'(burst_last - burst_first + 1);

    // A slice combines at most once a cycle, so a shorter window would only show unequal latencies.
    if (window < (combines + 3) / 4)
      window = (combines + 3) / 4;
    gbps = real'(combines) * 128.0 / (real'(window) * period_ns);
    $display("burst of %0d combines in %0d cycles, %0d flits out", combines, window, burst_flits);
  endtask

  task automatic open_all(input int first, input int count);
    bit opened;
    for (int scan = first; scan < first + count; scan++) begin
      open_scan(scan, 1'b1, opened);
      if (!opened)
        fail("slot open interrupted");
    end
  endtask

  task automatic finish_all(input int first, input int count);
    for (int scan = first; scan < first + count; scan++)
      finish_scan(scan);
  endtask

  // WORKLOAD AND IDLE RUNS

  task automatic test_workload();
    int first;
    int count;
    int window;
    real gbps;
    logic [31:0] baseline [4];
    load_cases("workload", first, count);
    power_on();
    open_all(first, count);
    read_combines(baseline);
    throughput_burst(first, count, gbps, window);
    $display("FIGURE combine_gbps %0.2f", gbps);
    $display("FIGURE workload_start_ns %0.3f", burst_first_ns);
    $display("FIGURE workload_end_ns %0.3f", burst_last_ns);
    $display("FIGURE workload_window_cycles %0d", window);
    check_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      reg_check(REG_DONE + 16'(4 * slice), 32'hFFFFFFFF);
      reg_check(REG_OPEN + 16'(4 * slice), 32'h0);
      reg_write(REG_DONE + 16'(4 * slice), 32'hFFFFFFFF);
      reg_check(REG_DONE + 16'(4 * slice), 32'h0);
    end
    check_combines(baseline, first, count);
    check_no_drops();
    if (gbps < 435.0)
      fail($sformatf("combine rate %0.2f Gb/s is below 435", gbps));
  endtask

  task automatic push_partials(input int first, input int count);
    for (int stage = 0; stage < 8; stage++)
      for (int scan = first; scan < first + count; scan++)
        for (int slice = 0; slice < 4; slice++)
          if (scan_mask[scan][slice] && send_record[scan][slice][stage] >= 0) begin
            push_record(send_record[scan][slice][stage]);
            scan_progress[scan] = cycle;
          end
  endtask

  task automatic complete_scans(input int first, input int count, input logic [31:0] baseline [4]);
    for (int scan = first; scan < first + count; scan++) begin
      scan_progress[scan] = cycle;
      wait_scan(scan, 5000);
    end
    finish_all(first, count);
    check_quiet();
    check_combines(baseline, first, count);
    check_no_drops();
  endtask

  task automatic push_contribs_from(input int first, input int count, input int offset);
    for (int position = 0; position < count; position++) begin
      int scan;
      scan = first + (position + offset) % count;
      for (int slice = 0; slice < 4; slice++)
        if (scan_mask[scan][slice]) begin
          push_record(local_record[scan][slice]);
          scan_progress[scan] = cycle;
        end
    end
  endtask

  task automatic test_idle();
    int first;
    int count;
    int moved;
    real start_ns;
    logic [31:0] baseline [4];
    int copies [4];
    logic [31:0] first_copy [4];
    int target;
    int others [$];
    logic [31:0] held [4];
    load_cases("workload", first, count);
    power_on();
    open_all(first, count);
    wait_cycles(200);
    reg_check(REG_STATUS, 32'h0, 32'hF1);
    for (int slice = 0; slice < 4; slice++)
      reg_check(REG_OPEN + 16'(4 * slice), 32'hFFFFFFFF);

    note("Window of at least 2 us with slots open and no traffic");
    wait_cycles(20);
    moved = out_received[0] + out_received[1] + out_received[2] + out_received[3];
    start_ns = $realtime;
    wait_cycles(int'(2100.0 / period_ns) + 1);
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    if (out_received[0] + out_received[1] + out_received[2] + out_received[3] != moved)
      fail("flits sent while idle");

    note("The slices wake up for the next scans");
    reg_check(REG_STATUS, 32'h0, 32'hF1);
    for (int scan = first; scan < first + count; scan++)
      for (int slice = 0; slice < 4; slice++)
        push_record(local_record[scan][slice]);
    wait_ingress_drained(2000);

    note("A second SLOT_OPEN of every open slot is ignored");
    for (int slice = 0; slice < 4; slice++)
      for (int slot = 0; slot < 32; slot++) begin
        reg_write(REG_SLOT_OPEN, 32'((slice << 5) | slot));
        reg_check(REG_STATUS, 32'h1, 32'h1);
        reg_write(REG_STATUS, 32'h1);
      end
    send_scan(first, 0, 1'b0);
    wait_scan(first, 5000);
    finish_scan(first);

    note("Drops to slot 0 while every other slot is open");
    for (int slice = 0; slice < 4; slice++)
      drop_case(slice, with_header(random_elements(), make_header(KIND_PARTIAL, 0, 0, slice, 0, scan_tag[first])), 2);
    clear_errors();
    for (int scan = first + 1; scan < first + count; scan++)
      send_scan(scan, 0, 1'b0);
    for (int scan = first; scan < first + count; scan++)
      wait_scan(scan, 5000);
    finish_all(first + 1, count - 1);
    check_quiet();
    check_no_drops();

    // Every slot becomes ready to wake as soon as its CONTRIB is written back, so the service
    // operations take the head for long stretches and the later CONTRIBs wait in full ingress FIFOs.
    // Each round starts the CONTRIBs one slot later, so the FIFOs fill at every write position.
    for (int round = 0; round < 5; round++) begin
      note($sformatf("Partials of every stage held ahead of the CONTRIBs, round %0d", round));
      open_all(first, count);
      read_combines(baseline);
      push_partials(first, count);
      wait_ingress_drained(4000);
      wait_cycles(40);
      push_contribs_from(first, count, round);
      for (int scan = first; scan < first + count; scan++)
        wait_scan(scan, 5000);
      finish_all(first, count);
      check_quiet();
      check_combines(baseline, first, count);
      check_no_drops();
    end

    // With fab_out withheld the job queues fill, so the slot picked for the next wake-up or pending
    // send waits at the pick. A copy of any partial that was already taken must still be dropped.
    note("Copies of held partials while wake-ups and sends wait for a job entry");
    open_all(first, count);
    read_combines(baseline);
    withhold_all(1'b1);
    push_partials(first, count);
    wait_ingress_drained(4000);
    push_contribs_from(first, count, 0);
    wait_ingress_drained(4000);
    wait_cycles(100);
    clear_errors();
    copies = '{default: 0};
    for (int stage = 0; stage < 8; stage++)
      for (int scan = first; scan < first + count; scan++)
        for (int slice = 0; slice < 4; slice++)
          if (scan_mask[scan][slice] && send_record[scan][slice][stage] >= 0) begin
            logic [31:0] header;
            header = records[send_record[scan][slice][stage]][31:0];
            if (copies[slice] == 0)
              first_copy[slice] = header;
            copies[slice]++;
            push_steered(with_header(random_elements(), header));
          end
    settle();
    for (int slice = 0; slice < 4; slice++)
      check_drops(slice, copies[slice], first_copy[slice], 5);
    clear_errors();
    withhold_all(1'b0);
    complete_scans(first, count, baseline);

    // Sixteen one-flit stage-0 jobs a slice fill the fab_out buffer and then all eight job entries.
    // The CONTRIB of slot 14 then leaves its send pending, so slot 14 is the only ready slot and
    // stays the pick while its stage-0 partial is held.
    note("Copy of the partial held by slot 14 while it waits at the pick");
    target = -1;
    for (int scan = first; scan < first + count; scan++)
      if (scan_slot[scan] == 14)
        target = scan;
      else
        others.push_back(scan);
    if (target < 0 || others.size() < 16)
      fail("workload has no scan in slot 14 or fewer than 16 others");
    open_all(first, count);
    read_combines(baseline);
    withhold_all(1'b1);
    for (int position = 0; position < 16; position++)
      push_contribs_from(others[position], 1, 0);
    wait_ingress_drained(4000);
    wait_cycles(100);
    for (int port = 0; port < 4; port++)
      if (out_occupancy[port] != OUT_DEPTH)
        fail($sformatf("fab_out%0d sent %0d flits before its credits ran out, not %0d", port, out_occupancy[port],
                       OUT_DEPTH));
    push_contribs_from(target, 1, 0);
    wait_ingress_drained(2000);
    wait_cycles(20);
    for (int slice = 0; slice < 4; slice++) begin
      if (!scan_mask[target][slice] || send_record[target][slice][0] < 0)
        fail($sformatf("scan in slot 14 has no stage-0 partial for slice %0d", slice));
      push_record(send_record[target][slice][0]);
    end
    wait_ingress_drained(2000);
    wait_cycles(40);
    read_combines(held);
    for (int slice = 0; slice < 4; slice++)
      if (held[slice] != baseline[slice])
        fail($sformatf("slice %0d combined %0d times with its job queue full", slice, held[slice] - baseline[slice]));

    clear_errors();
    for (int slice = 0; slice < 4; slice++) begin
      first_copy[slice] = records[send_record[target][slice][0]][31:0];
      push_steered(with_header(random_elements(), first_copy[slice]));
    end
    settle();
    for (int slice = 0; slice < 4; slice++)
      check_drops(slice, 1, first_copy[slice], 5);
    clear_errors();

    withhold_all(1'b0);
    for (int position = 16; position < others.size(); position++)
      push_contribs_from(others[position], 1, 0);
    for (int stage = 0; stage < 8; stage++)
      for (int scan = first; scan < first + count; scan++)
        for (int slice = 0; slice < 4; slice++)
          if (scan_mask[scan][slice] && send_record[scan][slice][stage] >= 0 && !(scan == target && stage == 0)) begin
            push_record(send_record[scan][slice][stage]);
            scan_progress[scan] = cycle;
          end
    complete_scans(first, count, baseline);
  endtask

  // SCANS RUN

  task automatic test_scans();
    int first;
    int count;
    int steered_first;
    int steered_count;
    int window;
    real gbps;
    logic [31:0] baseline [4];
    load_cases("scans", first, count);
    load_cases("workload", steered_first, steered_count);
    power_on();
    random_idle_data = 1'b1;
    gap_max = 12;
    early_percent = 60;
    axi_random = 1'b1;
    for (int port = 0; port < 4; port++) begin
      in_turnaround[port] = 2 + $urandom_range(2);
      out_turnaround[port] = 1 + $urandom_range(2);
      out_extra[port] = 4;
    end
    read_combines(baseline);
    run_batch(first, count);
    check_quiet();
    check_combines(baseline, first, count);
    check_no_drops();

    note("Unsteered: every flit on a port other than its slice's");
    axi_random = 1'b0;
    gap_max = 0;
    for (int port = 0; port < 4; port++) begin
      in_turnaround[port] = 2;
      out_turnaround[port] = 1;
      out_extra[port] = 0;
    end
    unsteer_percent = 100;
    open_all(steered_first, 16);
    read_combines(baseline);
    throughput_burst(steered_first, 16, gbps, window);
    $display("FIGURE unsteered_combine_gbps %0.2f", gbps);
    finish_all(steered_first, 16);
    check_quiet();
    check_combines(baseline, steered_first, 16);
    check_no_drops();

    // Each slot gets its next partial a fixed number of cycles after the last, from 0 to 15, so
    // that some arrive in the cycle in which the stage before is written back.
    note("Arrivals that meet the write-back of the stage before");
    unsteer_percent = 0;
    open_all(steered_first + 16, 16);
    read_combines(baseline);
    for (int scan = steered_first + 16; scan < steered_first + 32; scan++) begin
      for (int slice = 0; slice < 4; slice++)
        push_record(local_record[scan][slice]);
      wait_ingress_drained(200);
      wait_cycles(20);
      for (int stage = 0; stage < 8; stage++) begin
        for (int slice = 0; slice < 4; slice++)
          push_record(send_record[scan][slice][stage]);
        wait_cycles(scan - steered_first - 16);
      end
      wait_scan(scan, 2000);
    end
    finish_all(steered_first + 16, 16);
    check_quiet();
    check_combines(baseline, steered_first + 16, 16);
    check_no_drops();
  endtask

  // CREDITS RUN

  task automatic withhold_all(input bit value);
    for (int port = 0; port < 4; port++)
      out_withhold[port] = value;
  endtask

  task automatic test_credits();
    int first;
    int count;
    int stretches;
    logic [31:0] baseline [4];
    load_cases("credits", first, count);
    power_on();
    random_idle_data = 1'b1;

    note("Everything sent while fab_out is withheld, then released in short bursts");
    open_all(first, 32);
    read_combines(baseline);
    withhold_all(1'b1);
    for (int scan = first; scan < first + 32; scan++)
      send_scan(scan, 2);
    wait_ingress_drained(4000);
    reg_check(REG_STATUS, 32'h10, 32'h10);
    wait_cycles(1500);
    for (int port = 0; port < 4; port++) begin
      int owed;
      owed = 0;
      for (int slot = 0; slot < 32; slot++)
        owed += expect_queue[port * 32 + slot].size();
      if (out_occupancy[port] != OUT_DEPTH && owed > 0)
        fail($sformatf("fab_out%0d sent %0d flits on %0d credits with %0d owed", port, out_occupancy[port], OUT_DEPTH,
                       owed));
    end
    stretches = 0;
    while (expected_total > 0) begin
      withhold_all(1'b0);
      wait_cycles($urandom_range(5, 40));
      withhold_all(1'b1);
      wait_cycles($urandom_range(100, 400));
      stretches++;
      if (stretches > 200)
        fail("withheld scans did not complete");
    end
    withhold_all(1'b0);
    finish_all(first, 32);
    check_combines(baseline, first, 32);

    note("Idle gaps while credits are on their way back");
    for (int port = 0; port < 4; port++) begin
      out_turnaround[port] = 4;
      out_extra[port] = 30;
    end
    for (int scan = first + 32; scan < first + 44; scan++) begin
      bit completed;
      run_scan(scan, completed);
      wait_cycles(60);
    end
    for (int port = 0; port < 4; port++) begin
      out_turnaround[port] = 1;
      out_extra[port] = 0;
    end
    wait_cycles(100);

    note("Each port must hold its full link depth again");
    open_all(first + 44, 8);
    withhold_all(1'b1);
    for (int scan = first + 44; scan < first + 52; scan++)
      send_scan(scan, 1);
    wait_cycles(400);
    for (int port = 0; port < 4; port++)
      if (out_occupancy[port] != OUT_DEPTH)
        fail($sformatf("fab_out%0d sent %0d flits before its credits ran out, not %0d", port, out_occupancy[port],
                       OUT_DEPTH));
    reg_check(REG_STATUS, 32'hF0, 32'hF0);
    withhold_all(1'b0);
    for (int scan = first + 44; scan < first + 52; scan++)
      wait_scan(scan, 5000);
    finish_all(first + 44, 8);
    check_quiet();
    check_no_drops();
  endtask

  // ERRORS RUN

  task automatic settle();
    wait_ingress_drained(2000);
    wait_cycles(40);
  endtask

  task automatic clear_errors();
    reg_write(REG_ERR_CLEAR, 32'h1);
  endtask

  task automatic drop_case(input int slice, input logic [159:0] value, input int cause);
    clear_errors();
    push_steered(value);
    settle();
    check_drops(slice, 1, value[31:0], cause);
  endtask

  function automatic logic [159:0] with_header(input logic [159:0] value, input logic [31:0] header);
    return {value[159:32], header};
  endfunction

  function automatic logic [159:0] with_kind(input logic [159:0] value, input logic [1:0] kind);
    return {value[159:32], kind, value[29:0]};
  endfunction

  task automatic test_errors();
    int first;
    int count;
    int scan_a;
    int scan_b;
    int scan_c;
    int scan_d;
    int scan_e;
    int scan_f;
    int scan_g;
    bit opened;
    bit completed;
    logic [159:0] good;
    logic [159:0] bad;
    logic [159:0] first_bad;
    load_cases("errors", first, count);
    scan_a = first;
    scan_b = first + 1;
    scan_c = first + 2;
    scan_d = first + 3;
    scan_e = first + 4;
    scan_f = first + 5;
    scan_g = first + 6;
    power_on();
    random_idle_data = 1'b1;
    check_no_drops();
    reg_check(REG_ERR_HEADER, 32'h0);

    note("One cause at a time, each the first drop after ERR_CLEAR");
    open_scan(scan_a, 1'b1, opened);
    open_scan(scan_b, 1'b1, opened);
    good = record_flit(send_record[scan_a][0][0]);
    drop_case(0, with_kind(good, 2'd2), 1);
    drop_case(0, with_kind(good, 2'd3), 1);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, 30, 0, 4, 3, scan_tag[scan_a])), 2);
    drop_case(0, with_header(good, make_header(2'd3, 30, 0, 4, 3, scan_tag[scan_a])), 1);
    drop_case(0, with_header(good, make_header(KIND_CONTRIB, 30, 0, 4, 0, scan_tag[scan_a])), 2);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 0, 8, 3, scan_tag[scan_a])), 3);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 0, 4, 3, scan_tag[scan_a] ^ 1)), 3);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 7, 8, 3, scan_tag[scan_a])), 3);
    drop_case(0, with_header(good, make_header(KIND_CONTRIB, scan_slot[scan_a], 0, 4, 4, scan_tag[scan_a] ^ 32)), 3);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 3, 4, 252, scan_tag[scan_a])), 4);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 7, 4, 132, scan_tag[scan_a])), 4);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 0, 4, 2, scan_tag[scan_a])), 4);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 1, 4, 3, scan_tag[scan_a])), 4);
    drop_case(0, with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_b], 3, 4, 252, scan_tag[scan_b])), 4);

    note("Count and first header over several drops, and ERR_CLEAR for every slice");
    clear_errors();
    first_bad = with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 0, 8, 3, scan_tag[scan_a]));
    push_steered(first_bad);
    push_steered(with_header(good, make_header(KIND_PARTIAL, scan_slot[scan_a], 3, 4, 252, scan_tag[scan_a])));
    push_steered(with_kind(good, 2'd2));
    for (int slice = 1; slice < 4; slice++)
      push_steered(with_header(random_elements(), make_header(KIND_PARTIAL, 29, 0, slice, 0, 0)));
    settle();
    check_drops(0, 3, first_bad[31:0], 3);
    for (int slice = 1; slice < 4; slice++)
      check_drops(slice, 1, make_header(KIND_PARTIAL, 29, 0, slice, 0, 0), 2);
    reg_write(REG_ERR_CLEAR, 32'hFFFFFFFE);
    reg_check(REG_ERR_COUNT, 32'd3);
    clear_errors();
    for (int slice = 0; slice < 4; slice++) begin
      reg_check(REG_ERR_COUNT + 16'(4 * slice), 32'h0);
      reg_check(REG_ERR_HEADER + 16'(4 * slice), 32'h0);
      reg_check(REG_ERR_CAUSE + 16'(4 * slice), 32'h0);
    end

    note("Scans A and B are untouched by the drops");
    send_scan(scan_a, 2);
    send_scan(scan_b, 2);
    wait_scan(scan_a, 5000);
    wait_scan(scan_b, 5000);
    finish_scan(scan_a);
    finish_scan(scan_b);
    check_no_drops();

    note("A CONTRIB before its slot opens breaks the first rule");
    good = record_flit(local_record[scan_c][1]);
    drop_case(1, good, 2);
    clear_errors();
    run_scan(scan_c, completed);
    check_no_drops();

    note("An early reopen elsewhere: partials of the next scan in this slot meet a held partial");
    open_scan(scan_d, 1'b1, opened);
    good = record_flit(send_record[scan_d][0][7]);
    push_steered(good);
    first_bad = with_header(random_elements(), {good[31:6], good[5:0] ^ 6'd1});
    push_steered(first_bad);
    push_steered(with_header(random_elements(), good[31:0]));
    settle();
    check_drops(0, 2, first_bad[31:0], 3);
    clear_errors();
    push_record(local_record[scan_d][0]);
    for (int stage = 0; stage < 7; stage++)
      push_record(send_record[scan_d][0][stage]);
    wait_scan(scan_d, 5000);
    finish_scan(scan_d);
    check_no_drops();

    note("Stale tag after a legal reopen");
    run_scan(scan_e, completed);
    open_scan(scan_f, 1'b1, opened);
    drop_case(2, record_flit(send_record[scan_e][2][0]), 3);
    clear_errors();
    send_scan(scan_f, 0);
    wait_scan(scan_f, 5000);
    finish_scan(scan_f);
    check_no_drops();

    note("Duplicates: held, second CONTRIB, in flight and already combined");
    open_scan(scan_g, 1'b1, opened);
    good = record_flit(send_record[scan_g][3][2]);
    push_steered(good);
    first_bad = with_header(random_elements(), good[31:0]);
    push_steered(first_bad);
    good = record_flit(local_record[scan_g][3]);
    push_steered(good);
    push_steered(with_header(random_elements(), good[31:0]));
    settle();
    good = record_flit(send_record[scan_g][3][0]);
    push_steered(good);
    push_steered(with_header(random_elements(), good[31:0]));
    settle();
    push_steered(with_header(random_elements(), good[31:0]));
    settle();
    check_drops(3, 4, first_bad[31:0], 5);
    clear_errors();
    push_record(send_record[scan_g][3][1]);
    wait_scan(scan_g, 5000);
    finish_scan(scan_g);
    check_no_drops();

    note("ERR_COUNT saturates");
    if (!$test$plusargs("short")) begin
      logic [159:0] closed_flit;
      closed_flit = with_header(random_elements(), make_header(KIND_PARTIAL, 31, 0, 3, 2, 0));
      for (int index = 0; index < 65540; index++)
        push_flit(3, closed_flit);
      wait_ingress_drained(80000);
      wait_cycles(40);
      check_drops(3, 32'hFFFF, closed_flit[31:0], 2);
    end
    check_quiet();
  endtask

  // PENDING RUN

  task automatic fill_job_queues(input int first, input int step);
    for (int scan = first; scan < first + 8; scan++)
      for (int slice = 1; slice < 3; slice++)
        push_record(step == 0 ? local_record[scan][slice] : send_record[scan][slice][step - 1]);
  endtask

  task automatic test_pending();
    int first;
    int count;
    int offsets [2] = '{0, 3};
    logic [31:0] baseline [4];
    load_cases("pending", first, count);
    power_on();
    random_idle_data = 1'b1;
    open_all(first, count);
    read_combines(baseline);

    // Each round fills the job queues of slices 1 and 2, then gives four targets their CONTRIBs
    for (int round = 0; round < 2; round++) begin
      int targets;
      targets = first + 8 + 4 * round;
      note($sformatf("Round %0d: full job queues, sends pending, partials %0d cycles after the release", round,
                     offsets[round]));
      out_withhold[1] = 1'b1;
      out_withhold[2] = 1'b1;
      fill_job_queues(first, 2 * round);
      fill_job_queues(first, 2 * round + 1);
      wait_cycles(150);
      if (out_occupancy[1] != OUT_DEPTH || out_occupancy[2] != OUT_DEPTH)
        fail($sformatf("fab_out1 and fab_out2 sent %0d and %0d flits, not %0d each", out_occupancy[1], out_occupancy[2],
                       OUT_DEPTH));
      reg_check(REG_STATUS, 32'h60, 32'h60);

      // The first target has its stage-0 partial stored before its CONTRIB
      if (round == 0) begin
        push_record(send_record[targets][1][0]);
        push_record(send_record[targets][2][0]);
        wait_cycles(20);
      end
      for (int scan = targets; scan < targets + 4; scan++)
        for (int slice = 1; slice < 3; slice++)
          push_record(local_record[scan][slice]);
      wait_ingress_drained(500);
      wait_cycles(30);

      // Ingress has drained while egress is stopped
      out_withhold[1] = 1'b0;
      out_withhold[2] = 1'b0;
      wait_cycles(offsets[round]);
      for (int stage = 0; stage < 3; stage++)
        for (int scan = targets; scan < targets + 4; scan++)
          for (int slice = 1; slice < 3; slice++)
            if (send_record[scan][slice][stage] >= 0 && !(round == 0 && scan == targets && stage == 0))
              push_record(send_record[scan][slice][stage]);
      for (int scan = targets; scan < targets + 4; scan++)
        wait_scan(scan, 5000);
      wait_cycles(50);
    end

    // Two credits a round free the entries that the send and the later combine take, so each round
    // starts with full queues. They free near the CONTRIB and ahead of the partial that follows it,
    // which must be stored while the send is pending, in whichever cycle it arrives.
    note("Single credits: a partial close behind a CONTRIB whose sends are pending");
    out_withhold[1] = 1'b1;
    out_withhold[2] = 1'b1;
    fill_job_queues(first, 4);
    fill_job_queues(first, 5);
    wait_cycles(150);
    for (int round = 0; round < 16; round++) begin
      int target;
      target = first + 16 + round;
      for (int slice = 1; slice < 3; slice++)
        push_record(local_record[target][slice]);
      fork
        begin
          wait_cycles(round % 8);
          out_allow[1] = 2;
          out_allow[2] = 2;
        end
        begin
          wait_cycles(6 + round / 8);
          for (int slice = 1; slice < 3; slice++)
            push_record(send_record[target][slice][0]);
        end
      join
      wait_cycles(60);
      if (out_occupancy[1] != OUT_DEPTH || out_occupancy[2] != OUT_DEPTH)
        fail($sformatf("returned credits left fab_out1 and fab_out2 with %0d and %0d flits", out_occupancy[1],
                       out_occupancy[2]));
    end
    out_withhold[1] = 1'b0;
    out_withhold[2] = 1'b0;
    for (int scan = first + 16; scan < first + 32; scan++)
      for (int stage = 1; stage < 3; stage++)
        for (int slice = 1; slice < 3; slice++)
          if (send_record[scan][slice][stage] >= 0)
            push_record(send_record[scan][slice][stage]);

    // Fillers run to the end
    for (int scan = first; scan < first + 8; scan++)
      for (int slice = 1; slice < 3; slice++)
        for (int stage = 5; stage < 8; stage++)
          if (send_record[scan][slice][stage] >= 0)
            push_record(send_record[scan][slice][stage]);
    for (int scan = first; scan < first + count; scan++)
      wait_scan(scan, 5000);
    finish_all(first, count);
    check_quiet();
    check_combines(baseline, first, count);
    check_no_drops();
  endtask

  // RESETS RUN

  task automatic check_reset_values();
    for (int slice = 0; slice < 4; slice++) begin
      logic [31:0] open;
      for (int slot = 0; slot < 32; slot++)
        open[slot] = left_open[slice * 32 + slot] >= 0;
      reg_check(REG_OPEN + 16'(4 * slice), open);
      reg_check(REG_DONE + 16'(4 * slice), 32'h0);
      reg_check(REG_ERR_COUNT + 16'(4 * slice), 32'h0);
      reg_check(REG_ERR_HEADER + 16'(4 * slice), 32'h0);
      reg_check(REG_ERR_CAUSE + 16'(4 * slice), 32'h0);
      reg_check(REG_COMBINES + 16'(4 * slice), 32'h0);
    end
    reg_check(REG_STATUS, 32'h0);
  endtask

  task automatic check_first_flit();
    settle();
    check_drops(0, 1, first_flit[31:0], 2);
    clear_errors();
  endtask

  // A read held from the first cycle after the core reset ends
  task automatic core_reset_with_access(input int core_cycles);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    assert_core_reset();
    repeat (core_cycles) @(posedge clk);
    release_core_reset();
    lock_axi();
    axi_read(REG_ID, data, response, completed);
    unlock_axi();
    if (response !== OKAY || data !== ID_VALUE)
      fail($sformatf("first read after the core reset answered %b with %h", response, data));
    wait_link_up();
  endtask

  // A write presented in the first cycle after the AXI reset ends
  task automatic axi_access_after_reset(input int rank);
    logic [1:0] response;
    bit completed;
    logic [31:0] value;
    value = $urandom();
    lock_axi();
    axi_write(REG_ROUTE + 16'(4 * rank), value, 4'hF, response, completed);
    unlock_axi();
    if (response !== OKAY)
      fail($sformatf("first write after the AXI reset answered %b", response));
    reg_check(REG_ROUTE + 16'(4 * rank), value);
    route_owner[rank] = -1;
  endtask

  task automatic run_quick(input int first, input int count);
    logic [31:0] baseline [4];
    read_combines(baseline);
    run_batch(first, count);
    check_quiet();
    check_combines(baseline, first, count);
  endtask

  // A reset in each clk cycle of one AXI transfer. The master is reset with axi_rst_n alone.
  task automatic reset_sweep(input bit core, input bit write, input int span);
    int answered [4] = '{default: 0};
    string reset_name;
    string transfer_name;
    for (int offset = 0; offset < span; offset++) begin
      int rank;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] data;
      logic [1:0] response;
      bit completed;
      rank = 192 + offset % 64;
      old_value = $urandom();
      new_value = ~old_value;
      reg_write(REG_ROUTE + 16'(4 * rank), old_value);
      route_owner[rank] = -1;
      lock_axi();
      fork
        begin
          if (write)
            axi_write(REG_ROUTE + 16'(4 * rank), new_value, 4'hF, response, completed);
          else
            axi_read(REG_ROUTE + 16'(4 * rank), data, response, completed);
        end
        begin
          @(posedge axi_clk_out);
          repeat (offset) @(posedge clk);
          #(period_ns * 0.3);
          if (core) begin
            rst_n = 1'b0;
            repeat (16) @(posedge clk);
            release_core_reset();
          end else begin
            axi_rst_n = 1'b0;
            repeat (8) @(posedge axi_clk_out);
            release_axi_reset();
          end
        end
      join
      unlock_axi();
      answered[completed ? int'(response) : 3]++;
      if (core && !completed)
        fail($sformatf("transfer lost across a core reset at offset %0d", offset));
      if (!write && completed && response === OKAY && data !== old_value)
        fail($sformatf("read across a reset at offset %0d returned %h, not %h", offset, data, old_value));
      if (core)
        wait_link_up();
      else
        wait_cycles(8);
      reg_read(REG_ROUTE + 16'(4 * rank), data);
      if (write && completed && response === OKAY && data !== new_value)
        fail($sformatf("write answered OKAY across a reset at offset %0d but left %h", offset, data));
      if (data !== old_value && !(write && data === new_value))
        fail($sformatf("route entry reads %h after a reset at offset %0d", data, offset));
    end
    reset_name = core ? "core" : "AXI";
    transfer_name = write ? "write" : "read";
    note($sformatf("%s reset over a %s: %0d OKAY, %0d SLVERR, %0d abandoned", reset_name, transfer_name, answered[0],
                   answered[2], answered[3]));
  endtask

  task automatic test_resets();
    int first;
    int count;
    logic [31:0] baseline [4];
    logic [31:0] data;
    load_cases("resets", first, count);
    garbage_in_reset = 1'b1;
    power_on();
    random_idle_data = 1'b1;
    gap_max = 6;
    early_percent = 50;

    first_flit_armed = 1'b1;
    note("Core reset alone in mid-traffic, then the same scans from the kept tables");
    fork
      run_batch(first, 12);
    join_none
    wait_cycles($urandom_range(400, 700));
    core_reset_with_access(16 + $urandom_range(8));
    while (active_workers > 0)
      @(negedge clk);
    check_first_flit();
    check_reset_values();
    rewrite_tables = 1'b0;
    run_quick(first, 12);
    rewrite_tables = 1'b1;
    check_no_drops();

    note("AXI reset alone in mid-traffic: the engine goes on");
    open_all(first + 12, 12);
    read_combines(baseline);
    fork
      for (int scan = first + 12; scan < first + 24; scan++)
        send_scan(scan, 2);
    join_none
    fork
      begin
        logic [1:0] response;
        bit completed;
        do begin
          lock_axi();
          axi_read(REG_COMBINES, data, response, completed);
          unlock_axi();
        end while (completed);
      end
      begin
        wait_cycles($urandom_range(20, 60));
        reset_axi(8 + $urandom_range(4));
      end
    join
    axi_access_after_reset(250);
    for (int scan = first + 12; scan < first + 24; scan++)
      wait_scan(scan, 5000);
    finish_all(first + 12, 12);
    check_quiet();
    check_combines(baseline, first + 12, 12);
    check_no_drops();

    note("Minimum lengths: core alone, AXI alone, both together");
    core_reset_with_access(16);
    check_first_flit();
    check_reset_values();
    run_quick(first, 3);
    reset_axi(8);
    axi_access_after_reset(251);
    reg_check(REG_ID, ID_VALUE);
    run_quick(first + 3, 3);
    reset_both(16, 8);
    axi_access_after_reset(252);
    wait_link_up();
    check_first_flit();
    check_reset_values();
    run_quick(first + 6, 3);

    note("Both together at minimum length from a random state in mid-traffic");
    fork
      run_batch(first + 9, 8);
    join_none
    wait_cycles($urandom_range(300, 600));
    reset_both(16, 8);
    axi_access_after_reset(253);
    while (active_workers > 0)
      @(negedge clk);
    wait_link_up();
    check_first_flit();
    check_reset_values();
    run_quick(first + 9, 8);
    check_no_drops();
    first_flit_armed = 1'b0;

    note("A reset in each cycle of a write and of a read");
    reset_sweep(1'b1, 1'b1, 28);
    reset_sweep(1'b1, 1'b0, 28);
    reset_sweep(1'b0, 1'b1, 28);
    reset_sweep(1'b0, 1'b0, 28);

    note("Shift mode bypasses the divider, and both resets clear the shifted state");
    wait_cycles(20);
    shifting = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (64) begin
      @(negedge clk);
      scan_in = 8'($urandom());
      if (axi_clk_out !== 1'b0)
        fail("axi_clk_out high while clk is low in shift mode");
      @(posedge clk);
      #(period_ns * 0.25);
      if (axi_clk_out !== 1'b1)
        fail("axi_clk_out low while clk is high in shift mode");
    end
    assert_core_reset();
    axi_rst_n = 1'b0;
    @(negedge clk);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    repeat (16) @(posedge clk);
    shifting = 1'b0;
    release_core_reset();
    repeat (8) @(posedge axi_clk_out);
    release_axi_reset();
    wait_link_up();
    check_reset_values();
    run_quick(first + 17, 4);
    check_quiet();
    check_no_drops();
  endtask

  // AXI RUN

  task automatic expect_response(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input logic [1:0] wanted);
    logic [1:0] response;
    bit completed;
    lock_axi();
    axi_write(address, data, strobe, response, completed);
    unlock_axi();
    if (response !== wanted)
      fail($sformatf("write of %h to %h with strobes %b answered %b, expected %b", data, address, strobe, response, wanted));
  endtask

  task automatic expect_read_error(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    lock_axi();
    axi_read(address, data, response, completed);
    unlock_axi();
    if (response !== SLVERR || data !== 32'h0)
      fail($sformatf("read of unmapped %h answered %b with %h", address, response, data));
  endtask

  function automatic logic [3:0] partial_strobe();
    return 4'($urandom_range(14));
  endfunction

  task automatic test_axi();
    int first;
    int count;
    bit opened;
    bit completed;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [15:0] unmapped [12] = '{16'h000C, 16'h0014, 16'h0018, 16'h001C, 16'h0080, 16'h00FC, 16'h0100, 16'h0FFC,
                                    16'h1400, 16'h1FFC, 16'h2400, 16'hFFFC};
    logic [15:0] read_only [8] = '{REG_ID, REG_OPEN + 16'd4, REG_ERR_COUNT + 16'd8, REG_ERR_HEADER + 16'd8,
                                   REG_ERR_CAUSE + 16'd8, REG_COMBINES, REG_COMBINES + 16'd12, REG_OPEN + 16'd12};
    load_cases("axi", first, count);
    power_on();
    random_idle_data = 1'b1;

    note("Identity, ignored address bits, unmapped addresses");
    for (int offset = 0; offset < 4; offset++)
      reg_check(REG_ID + 16'(offset), ID_VALUE);
    foreach (unmapped[index]) begin
      expect_read_error(unmapped[index]);
      expect_response(unmapped[index], $urandom(), 4'hF, SLVERR);
    end

    note("Tables read back in full, and DESC_HI stores the staging word");
    low = $urandom();
    high = $urandom();
    reg_write(REG_DESC + 16'd800, low);
    reg_write(REG_DESC + 16'd804, high);
    reg_check(REG_DESC + 16'd800, low);
    reg_check(REG_DESC + 16'd804, high);
    reg_write(REG_DESC + 16'd800, ~low);
    reg_check(REG_DESC + 16'd800, low);
    reg_write(REG_DESC + 16'd804, ~high);
    reg_check(REG_DESC + 16'd800, ~low);
    reg_check(REG_DESC + 16'd804, ~high);
    reg_write(REG_DESC + 16'd808, low ^ 32'h5A5A5A5A);
    reg_write(REG_DESC + 16'd1020, high ^ 32'h0F0F0F0F);
    reg_check(REG_DESC + 16'd1016, low ^ 32'h5A5A5A5A);
    reg_check(REG_DESC + 16'd1020, high ^ 32'h0F0F0F0F);
    reg_check(REG_DESC + 16'd800, ~low);
    for (int index = 0; index < 8; index++) begin
      int rank;
      rank = $urandom_range(255);
      data = $urandom();
      reg_write(REG_ROUTE + 16'(4 * rank), data);
      reg_check(REG_ROUTE + 16'(4 * rank), data);
    end

    note("A write with any strobe low is refused and not performed");
    data = $urandom();
    reg_write(REG_ROUTE + 16'd40, data);
    expect_response(REG_ROUTE + 16'd40, ~data, partial_strobe(), SLVERR);
    reg_check(REG_ROUTE + 16'd40, data);
    reg_write(REG_DESC + 16'd800, low);
    expect_response(REG_DESC + 16'd800, ~low, partial_strobe(), SLVERR);
    reg_write(REG_DESC + 16'd804, high);
    reg_check(REG_DESC + 16'd800, low);
    expect_response(REG_DESC + 16'd804, ~high, partial_strobe(), SLVERR);
    reg_check(REG_DESC + 16'd804, high);
    reg_write(REG_DESC + 16'((32 + 9) * 8), records[local_record[first][1]][191:160]);
    reg_write(REG_DESC + 16'((32 + 9) * 8 + 4), records[local_record[first][1]][223:192]);
    expect_response(REG_SLOT_OPEN, 32'h29, partial_strobe(), SLVERR);
    reg_check(REG_OPEN + 16'd4, 32'h0);
    reg_check(REG_STATUS, 32'h0, 32'h1);
    push_steered(with_header(random_elements(), make_header(KIND_PARTIAL, 31, 0, 1, 0, 0)));
    settle();
    expect_response(REG_ERR_CLEAR, 32'h1, partial_strobe(), SLVERR);
    reg_check(REG_ERR_COUNT + 16'd4, 32'h1);
    clear_errors();

    note("A write and a read presented together: the write goes first");
    for (int index = 0; index < 4; index++) begin
      logic [15:0] address;
      address = REG_ROUTE + 16'(4 * $urandom_range(255));
      data = $urandom();
      lock_axi();
      axi_write_read(address, data, address, write_response, read_response, low);
      unlock_axi();
      if (write_response !== OKAY || read_response !== OKAY || low !== data)
        fail($sformatf("write and read together at %h: %b %b, read %h, wrote %h", address, write_response,
                       read_response, low, data));
    end

    note("A read waits while one half of a write is held");
    for (int index = 0; index < 2; index++) begin
      logic [15:0] address;
      address = REG_ROUTE + 16'(4 * $urandom_range(255));
      data = $urandom();
      lock_axi();
      axi_half_write_read(index == 0, address, data, write_response, read_response, low);
      unlock_axi();
      if (write_response !== OKAY || read_response !== OKAY || low !== data)
        fail($sformatf("read behind a half-held write at %h: %b %b, read %h, wrote %h", address, write_response,
                       read_response, low, data));
    end

    note("Read-only registers ignore writes, and write-only registers read 0");
    clear_errors();
    push_steered(with_header(random_elements(), make_header(KIND_PARTIAL, 31, 0, 2, 0, 0)));
    settle();
    foreach (read_only[index]) begin
      logic [31:0] before_write;
      reg_read(read_only[index], before_write);
      reg_write(read_only[index], ~before_write);
      reg_check(read_only[index], before_write);
    end
    reg_check(REG_ERR_CLEAR, 32'h0);
    reg_check(REG_SLOT_OPEN, 32'h0);
    clear_errors();

    note("Random channel order, gaps and response stalls");
    axi_random = 1'b1;
    for (int index = 0; index < 24; index++) begin
      logic [15:0] address;
      address = REG_ROUTE + 16'(4 * $urandom_range(255));
      data = $urandom();
      reg_write(address, data);
      reg_check(address, data);
    end
    axi_random = 1'b0;

    note("Refused opens set open_error and leave the slot closed");
    reg_write(REG_DESC + 16'((32 + 12) * 8), 32'(1 | (0 << 2) | (1 << 10)));
    reg_write(REG_DESC + 16'((32 + 12) * 8 + 4), 32'h0);
    reg_write(REG_SLOT_OPEN, 32'((1 << 5) | 12));
    reg_check(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, 32'h0, 32'h1);
    reg_write(REG_DESC + 16'((32 + 12) * 8), 32'(1 | (3 << 2) | (5 << 10)));
    reg_write(REG_DESC + 16'((32 + 12) * 8 + 4), 32'h0);
    reg_write(REG_SLOT_OPEN, 32'((1 << 5) | 12));
    reg_check(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h1);
    reg_write(REG_DESC + 16'((32 + 12) * 8), 32'(1 | (7 << 2) | (2 << 10)));
    reg_write(REG_DESC + 16'((32 + 12) * 8 + 4), 32'h0);
    reg_write(REG_SLOT_OPEN, 32'((1 << 5) | 12));
    reg_check(REG_STATUS, 32'h1, 32'h1);
    expect_response(REG_STATUS, 32'h1, partial_strobe(), SLVERR);
    reg_check(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, 32'h0, 32'h1);
    reg_check(REG_OPEN + 16'd4, 32'h0);
    drop_case(1, with_header(random_elements(), make_header(KIND_CONTRIB, 12, 0, 1, 0, 0)), 2);
    clear_errors();

    note("Slot setup and AXI on one entry: the slot keeps the context it read");
    open_scan(first, 1'b1, opened);
    reg_write(desc_address(first, 1, 0), 32'hFFFFFFFF);
    reg_write(desc_address(first, 1, 1), 32'hFFFFFFFF);
    reg_write(REG_ROUTE + 16'd4, 32'hFFFFFFFF);
    desc_owner[32 + scan_slot[first]] = -1;
    route_owner[1] = -1;
    reg_check(desc_address(first, 1, 0), 32'hFFFFFFFF);

    note("Reopening an open slot is ignored");
    reg_write(REG_SLOT_OPEN, 32'((1 << 5) | scan_slot[first]));
    reg_check(REG_STATUS, 32'h1, 32'h1);
    reg_write(REG_STATUS, 32'h1);
    send_scan(first, 0);
    wait_scan(first, 5000);
    finish_scan(first);

    note("DONE write clearing another bit while a slot finishes: the new bit is kept");
    for (int offset = 0; offset < 42; offset++) begin
      int scan;
      int previous;
      scan = first + 1 + offset;
      previous = scan - 1;
      open_scan(scan, 1'b1, opened);
      push_record(local_record[scan][1]);
      settle();
      if (offset > 0) begin
        fork
          begin
            wait_cycles(30);
            reg_write(REG_DONE + 16'd4, 32'h1 << scan_slot[previous]);
          end
          begin
            wait_cycles(offset);
            push_record(send_record[scan][1][0]);
          end
        join
      end else begin
        push_record(send_record[scan][1][0]);
      end
      wait_scan(scan, 2000);
      for (int tries = 0; tries < 8; tries++) begin
        reg_read(REG_DONE + 16'd4, data);
        if (data[scan_slot[scan]])
          break;
      end
      if (data !== 32'h1 << scan_slot[scan])
        fail($sformatf("DONE_1 reads %h after slot %0d finished during a DONE write, offset %0d", data, scan_slot[scan],
                       offset));
    end
    expect_response(REG_DONE + 16'd4, 32'hFFFFFFFF, partial_strobe(), SLVERR);
    reg_check(REG_DONE + 16'd4, data);
    reg_write(REG_DONE + 16'd4, 32'hFFFFFFFF);
    reg_check(REG_DONE + 16'd4, 32'h0);

    note("ERR_CLEAR during a stream of drops: the count and the kept header agree");
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] headers [$];
      logic [31:0] kept;
      int counted;
      int total;
      clear_errors();
      total = 400;
      for (int index = 0; index < total; index++) begin
        logic [31:0] header;
        header = make_header(KIND_PARTIAL, 31, 0, 2 + 4 * (index % 64), index / 64, trial);
        headers.push_back(header);
        push_flit(2, with_header(random_elements(), header));
      end
      wait_cycles(150 + trial);
      clear_errors();
      settle();
      reg_read(REG_ERR_COUNT + 16'd8, data);
      if (data == 0 || data >= total)
        fail($sformatf("ERR_COUNT_2 is %0d after a clear during %0d drops", data, total));
      counted = int'(data);
      kept = headers[total - counted];
      check_drops(2, counted, kept, 2);
      clear_errors();
    end

    note("SLVERR for transfers that the core reset catches");
    for (int trial = 0; trial < 2; trial++) begin
      reg_write(REG_ROUTE + 16'd8, 32'h12345678);
      route_owner[2] = -1;
      lock_axi();
      fork
        begin
          if (trial == 0)
            axi_read(REG_ROUTE + 16'd8, data, read_response, completed);
          else
            axi_write(REG_ROUTE + 16'd8, 32'h87654321, 4'hF, read_response, completed);
        end
        begin
          @(negedge clk);
          while (!((axi_arvalid && axi_arready) || (axi_wvalid && axi_wready)) || axi_clk_out)
            @(negedge clk);
          @(posedge axi_clk_out);
          #(period_ns * 0.25);
          rst_n = 1'b0;
          repeat (16) @(posedge clk);
          release_core_reset();
        end
      join
      unlock_axi();
      if (read_response !== SLVERR)
        fail($sformatf("transfer caught by the core reset answered %b", read_response));
      wait_link_up();
    end
    core_reset_with_access(20);
    check_quiet();
  endtask

  // CORE RESET AT EVERY AXI PHASE

  // AXI outputs may change only at a rising edge of axi_clk_out while edge_watch is set.
  bit edge_watch = 1'b0;
  string edge_case = "";
  realtime last_rise_ns = 0.0;
  realtime change_ns = -1.0;
  logic [40:0] outputs_at_rise = '0;
  logic [40:0] outputs_changed = '0;

  function automatic logic [40:0] axi_outputs();
    return {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata};
  endfunction

  function automatic string output_names(input logic [40:0] changed);
    string names = "";
    string labels [8] = '{"AWREADY", "WREADY", "ARREADY", "BVALID", "BRESP", "RVALID", "RRESP", "RDATA"};
    int high_bit [8] = '{40, 39, 38, 37, 36, 34, 33, 31};
    int low_bit [8] = '{40, 39, 38, 37, 35, 34, 32, 0};
    for (int field = 0; field < 8; field++)
      for (int bit_index = low_bit[field]; bit_index <= high_bit[field]; bit_index++)
        if (changed[bit_index]) begin
          names = {names, names == "" ? "" : " ", labels[field]};
          break;
        end
    return names;
  endfunction

  // A change in the timestep of the edge is accepted in either order of the two events.
  always @(posedge axi_clk_out) begin
    if (edge_watch && change_ns >= 0.0 && change_ns != $realtime)
      fail($sformatf("%s: %s changed at %0.3f ns, after the axi_clk_out rising edge at %0.3f ns and before the next one",
                     edge_case, output_names(outputs_changed), change_ns, last_rise_ns));
    change_ns = -1.0;
    outputs_changed = '0;
    last_rise_ns = $realtime;
    outputs_at_rise = axi_outputs();
  end

  always @(axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp, axi_rdata) begin
    if (edge_watch && $realtime != last_rise_ns) begin
      if (change_ns < 0.0)
        change_ns = $realtime;
      outputs_changed |= axi_outputs() ^ outputs_at_rise;
    end
  end

  // One core reset of minimum length, asserted at offset_ns after the rising edge at which the master
  // first drives its request, or lead edges later. kind: 0 idle, 1 AW alone, 2 W alone, 3 AR.
  task automatic edge_reset_case(input int kind, input int lead, input real offset_ns);
    string kind_names [4] = '{"idle", "AW", "W", "AR"};
    int rank;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] response;
    bit reset_over;
    int answers;
    bit answered;
    bit aw_done;
    bit w_done;
    bit ar_done;
    int quiet;
    longint start;
    rank = 200 + $urandom_range(55);
    old_value = $urandom();
    new_value = ~old_value;
    reg_write(REG_ROUTE + 16'(4 * rank), old_value);
    route_owner[rank] = -1;

    {reset_over, answered, aw_done, w_done, ar_done} = '0;
    answers = 0;
    quiet = 0;
    response = 2'b11;
    read_data = 32'hx;
    start = cycle;
    edge_case = $sformatf("%s, rst_n low %0.3f ns after rising edge %0d", kind_names[kind], offset_ns, lead);
    fork
      begin
        @(posedge axi_clk_out);
        repeat (lead) @(posedge axi_clk_out);
        #(offset_ns);
        rst_n = 1'b0;
        repeat (16) @(posedge clk);
        release_core_reset();
        reset_over = 1'b1;
      end
      begin
        // Master
        // The missing half of a write is presented once the reset is over.
        while (!(reset_over && (answered || kind == 0) && quiet >= 8)) begin
          axi_drive_point();
          axi_awaddr = REG_ROUTE + 16'(4 * rank);
          axi_araddr = REG_ROUTE + 16'(4 * rank);
          axi_wdata = new_value;
          axi_wstrb = 4'hF;
          axi_awvalid = !aw_done && (kind == 1 || (kind == 2 && reset_over));
          axi_wvalid = !w_done && (kind == 2 || (kind == 1 && reset_over));
          axi_arvalid = !ar_done && kind == 3;
          axi_bready = 1'b1;
          axi_rready = 1'b1;
          @(negedge clk);
          if (axi_awvalid && axi_awready)
            aw_done = 1'b1;
          if (axi_wvalid && axi_wready)
            w_done = 1'b1;
          if (axi_arvalid && axi_arready)
            ar_done = 1'b1;
          if (axi_bvalid || axi_rvalid) begin
            answers++;
            response = axi_bvalid ? axi_bresp : axi_rresp;
            read_data = axi_rdata;
          end
          if (answers > 1 || (axi_bvalid && kind != 1 && kind != 2) || (axi_rvalid && kind != 3))
            fail($sformatf("%s: %0d responses", edge_case, answers));
          answered = answers == 1;
          if (reset_over && (answered || kind == 0))
            quiet++;
          if (cycle - start > 400)
            fail($sformatf("%s: AW %0d W %0d AR %0d seen accepted, no response", edge_case, aw_done, w_done, ar_done));
        end
        {axi_awvalid, axi_wvalid, axi_arvalid, axi_bready, axi_rready} = '0;
      end
    join
    wait_link_up();

    // Outcome in the table
    reg_read(REG_ROUTE + 16'(4 * rank), data);
    if ((kind == 1 || kind == 2) && !(data === new_value || (response !== OKAY && data === old_value)))
      fail($sformatf("%s: write answered %b leaves %h", edge_case, response, data));
    if (kind == 3 && read_data !== (response === OKAY ? old_value : 32'h0))
      fail($sformatf("%s: read answered %b returned %h", edge_case, response, read_data));
    if (kind == 0)
      reg_check(REG_ROUTE + 16'(4 * rank), old_value);
  endtask

  // Eight assertion points per axi_clk period, one in each quarter of each clk cycle, kept away from both clk edges.
  task automatic test_reset_edges();
    real quarter_ns;
    power_on();
    random_idle_data = 1'b1;
    quarter_ns = period_ns / 4.0;
    edge_watch = 1'b1;
    for (int kind = 0; kind < 4; kind++) begin
      for (int lead = 0; lead < 3; lead++) begin
        for (int point = 0; point < 8; point++)
          edge_reset_case(kind, lead, quarter_ns * (point + 0.2 + 0.6 * $urandom_range(100) / 100.0));
      end
    end
    note($sformatf("%0d core resets at every phase of axi_clk, no AXI output changed between edges", 4 * 3 * 8));
    edge_watch = 1'b0;
    check_quiet();
  endtask

  // MAIN

  initial begin
    int limit;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("limit=%d", limit))
      limit = 400000;
    fork
      begin
        repeat (limit) @(posedge clk);
        fail($sformatf("watchdog: no verdict after %0d cycles", limit));
      end
    join_none
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "scans": test_scans();
      "credits": test_credits();
      "errors": test_errors();
      "pending": test_pending();
      "resets": test_resets();
      "axi": test_axi();
      "reset_edges": test_reset_edges();
      default: fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
