// Register file and the core side of the host handshake.
module pse_regs (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             host_live,       // the AXI reset seen on clk: low while the AXI domain is in reset
  input  logic             host_request,
  input  logic             host_write,
  input  logic [13:0]      host_address,    // byte address bits 15:2
  input  logic [31:0]      host_wdata,
  input  logic             host_strobe_full,
  output logic             host_idle,
  output logic             host_ack,
  output logic             host_error,
  output logic [31:0]      host_rdata,

  input  logic [3:0]       sts_busy,
  input  logic [3:0]       sts_drop,
  input  logic [3:0][2:0]  sts_drop_cause,
  input  logic [3:0][31:0] sts_drop_header,
  input  logic [3:0]       sts_combine,

  output logic             open_start,
  output logic [1:0]       open_slice,
  output logic [4:0]       open_slot,
  input  logic             open_done,
  input  logic             open_refused,
  output logic             done_clear,
  output logic [1:0]       done_clear_slice,
  output logic [31:0]      done_clear_mask,
  input  logic [3:0][31:0] open_bits,
  input  logic [3:0][31:0] done_bits,

  output logic             desc_request,
  output logic             desc_write,
  output logic [6:0]       desc_index,
  output logic [63:0]      desc_wdata,
  input  logic             desc_grant,
  input  logic [63:0]      desc_data,
  output logic             route_request,
  output logic             route_write,
  output logic [7:0]       route_index,
  output logic [31:0]      route_wdata,
  input  logic             route_grant,
  input  logic [31:0]      route_data,

  output logic             active
);

  localparam logic [31:0] ID_VALUE = 32'h5053_4531;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] TABLE_REQUEST = 3'd1;
  localparam logic [2:0] TABLE_WAIT = 3'd2;
  localparam logic [2:0] TABLE_CAPTURE = 3'd3;
  localparam logic [2:0] OPEN_WAIT = 3'd4;
  localparam logic [2:0] ACK = 3'd5;

  logic [2:0] state;
  logic       request_live;

  // Requests are ignored while the AXI domain is in reset, where its request line is not yet defined.
  assign request_live = host_request & host_live;

  // ADDRESS DECODE
  logic       in_registers;
  logic       in_descriptors;
  logic       in_routes;
  logic [4:0] word;
  logic [1:0] slice;
  logic       register_mapped;
  logic       access_error;

  assign in_registers = host_address[13:5] == 9'd0;
  assign in_descriptors = host_address[13:8] == 6'h04;
  assign in_routes = host_address[13:8] == 6'h08;
  assign word = host_address[4:0];
  assign slice = host_address[1:0];

  always_comb begin
    case (word)
      5'd0, 5'd1, 5'd2, 5'd4: register_mapped = 1'b1;
      default: register_mapped = word[4:3] != 2'b00;
    endcase
  end

  assign access_error = !((in_registers & register_mapped) | in_descriptors | in_routes) | (host_write & !host_strobe_full);

  // REGISTER WRITES
  logic decode;
  logic register_write;
  logic error_clear;
  logic open_error_clear;
  logic staging_write;

  assign decode = (state == IDLE) & request_live & !access_error;
  assign register_write = decode & in_registers & host_write;
  assign error_clear = register_write & (word == 5'd1) & host_wdata[0];
  assign open_error_clear = register_write & (word == 5'd2) & host_wdata[0];
  assign open_start = register_write & (word == 5'd4);
  assign open_slice = host_wdata[6:5];
  assign open_slot = host_wdata[4:0];
  assign done_clear = register_write & (word[4:2] == 3'b010);
  assign done_clear_slice = slice;
  assign done_clear_mask = host_wdata;
  assign staging_write = decode & in_descriptors & host_write & !host_address[0];

  // ERROR RECORDS AND COMBINE COUNTERS
  // A drop in the cycle of ERR_CLEAR is applied after the clear, so it is counted and its header kept.
  logic [31:0] done_word [4];
  logic [31:0] open_word [4];
  logic [15:0] error_count [4];
  logic [31:0] error_header [4];
  logic [2:0]  error_cause [4];
  logic [3:0]  error_valid;
  logic [31:0] combines [4];
  logic [3:0]  drop;
  logic [3:0]  combine;

  for (genvar index = 0; index < 4; index++) begin : gen_slice
    logic [2:0]  drop_cause;
    logic [31:0] drop_header;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        drop[index] <= 1'b0;
        combine[index] <= 1'b0;
      end else begin
        drop[index] <= sts_drop[index];
        combine[index] <= sts_combine[index];
      end
    end

    always_ff @(posedge clk) begin
      drop_cause <= sts_drop_cause[index];
      drop_header <= sts_drop_header[index];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        error_count[index] <= 16'd0;
        error_header[index] <= 32'd0;
        error_cause[index] <= 3'd0;
        error_valid[index] <= 1'b0;
      end else if (error_clear) begin
        error_count[index] <= {15'd0, drop[index]};
        error_header[index] <= drop[index] ? drop_header : 32'd0;
        error_cause[index] <= drop[index] ? drop_cause : 3'd0;
        error_valid[index] <= drop[index];
      end else if (drop[index]) begin
        if (error_count[index] != 16'hFFFF) begin
          error_count[index] <= error_count[index] + 16'd1;
        end
        if (!error_valid[index]) begin
          error_header[index] <= drop_header;
          error_cause[index] <= drop_cause;
          error_valid[index] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        combines[index] <= 32'd0;
      end else if (combine[index]) begin
        combines[index] <= combines[index] + 32'd1;
      end
    end

    assign done_word[index] = done_bits[index];
    assign open_word[index] = open_bits[index];
  end

  // STATUS AND STAGING
  logic        open_error;
  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_error <= 1'b0;
      staging <= 32'd0;
    end else begin
      if (open_done && open_refused) begin
        open_error <= 1'b1;
      end else if (open_error_clear) begin
        open_error <= 1'b0;
      end
      if (staging_write) begin
        staging <= host_wdata;
      end
    end
  end

  // READ MULTIPLEXER
  logic [31:0] register_value;

  always_comb begin
    case (word[4:2])
      3'b000: begin
        case (word[1:0])
          2'd0: register_value = ID_VALUE;
          2'd2: register_value = {24'd0, sts_busy, 3'd0, open_error};
          default: register_value = 32'd0;
        endcase
      end
      3'b010: register_value = done_word[slice];
      3'b011: register_value = open_word[slice];
      3'b100: register_value = {16'd0, error_count[slice]};
      3'b101: register_value = error_header[slice];
      3'b110: register_value = {error_valid[slice], 28'd0, error_cause[slice]};
      3'b111: register_value = combines[slice];
      default: register_value = 32'd0;
    endcase
  end

  // TABLE ACCESS
  // The access is copied at decode, because an AXI reset may change the request lines before it completes.
  logic        table_route;
  logic        table_write;
  logic        table_high;
  logic [7:0]  table_index;
  logic [31:0] table_data;

  always_ff @(posedge clk) begin
    if (decode) begin
      table_route <= in_routes;
      table_write <= host_write;
      table_high <= host_address[0];
      table_index <= in_routes ? host_address[7:0] : {1'b0, host_address[7:1]};
      table_data <= host_wdata;
    end
  end

  assign desc_request = (state == TABLE_REQUEST) & !table_route;
  assign desc_write = table_write;
  assign desc_index = table_index[6:0];
  assign desc_wdata = {table_data, staging};
  assign route_request = (state == TABLE_REQUEST) & table_route;
  assign route_write = table_write;
  assign route_index = table_index;
  assign route_wdata = table_data;

  // SEQUENCE
  logic table_granted;

  assign table_granted = table_route ? route_grant : desc_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      host_error <= 1'b0;
      host_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_live) begin
            host_error <= access_error;
            host_rdata <= 32'd0;
            if (access_error) begin
              state <= ACK;
            end else if (in_registers) begin
              state <= open_start ? OPEN_WAIT : ACK;
              if (!host_write) begin
                host_rdata <= register_value;
              end
            end else if (staging_write) begin
              state <= ACK;
            end else begin
              state <= TABLE_REQUEST;
            end
          end
        end
        TABLE_REQUEST: begin
          if (table_granted) begin
            state <= TABLE_WAIT;
          end
        end
        TABLE_WAIT: state <= table_write ? ACK : TABLE_CAPTURE;
        TABLE_CAPTURE: begin
          state <= ACK;
          if (table_route) begin
            host_rdata <= route_data;
          end else if (table_high) begin
            host_rdata <= desc_data[63:32];
          end else begin
            host_rdata <= desc_data[31:0];
          end
        end
        OPEN_WAIT: begin
          if (open_done) begin
            state <= ACK;
          end
        end
        ACK: begin
          if (!request_live) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign host_idle = state == IDLE;
  assign host_ack = state == ACK;

  assign active = (state != IDLE) | (|drop) | (|combine);

endmodule
