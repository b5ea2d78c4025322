// Register file on clk, acknowledge side of the register handshake.
module reg_file (
  input  logic              clk,
  input  logic              rst,        // rst_n, registered fan-out
  input  logic              peer_rst,   // clk copy of presetn

  // HANDSHAKE
  input  logic              request,
  input  logic [11:0]       request_address,
  input  logic              request_write,
  input  logic [31:0]       request_write_data,
  output logic              acknowledge,
  output logic [31:0]       response_read_data,
  output logic              response_error,

  // CONFIGURATION
  output logic [4:0]        tap_shift,
  output logic [31:0]       threshold,
  output logic [2:0]        gap,
  output logic [5:0]        window,
  output logic [3:0]        spacing,

  // EVENTS
  input  logic              overrun,
  input  logic              ingest_error,
  input  logic              tap_saturated,
  input  logic              cluster_overflow,
  input  logic              track_overflow,
  input  logic              profile_done,

  // READ-ONLY VALUES
  input  logic [15:0]       track_live,
  input  logic [15:0]       doppler_valid,
  input  logic [31:0]       position_valid,
  input  logic [15:0][15:0] doppler,
  input  logic [15:0][31:0] step
);

  localparam logic [31:0] IDENTIFIER = 32'h4450_4531;

  // Word addresses (byte address / 4)
  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_TAP_SHIFT      = 10'h001;
  localparam logic [9:0] ADDRESS_THRESHOLD      = 10'h002;
  localparam logic [9:0] ADDRESS_CLUSTER_CONFIG = 10'h003;
  localparam logic [9:0] ADDRESS_SPACING        = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS         = 10'h005;
  localparam logic [9:0] ADDRESS_OVERRUN_COUNT  = 10'h006;
  localparam logic [9:0] ADDRESS_INGEST_ERRORS  = 10'h007;
  localparam logic [9:0] ADDRESS_TRACK_LIVE     = 10'h008;
  localparam logic [9:0] ADDRESS_DOPPLER_VALID  = 10'h009;
  localparam logic [9:0] ADDRESS_POSITION_VALID = 10'h00A;
  localparam logic [9:0] ADDRESS_PROFILE_COUNT  = 10'h00B;

  logic        handshake_rst;
  logic        request_sync;
  logic        start;
  logic        pending;
  logic [9:0]  access_address;    // word address
  logic        access_write;
  logic [31:0] access_data;
  logic        unused_byte_offset;

  logic [31:0] read_word;
  logic        listed;

  logic [4:0]  status;
  logic [15:0] overrun_count;
  logic [15:0] ingest_errors;
  logic [15:0] profile_count;

  logic        write_tap_shift;
  logic        write_threshold;
  logic        write_cluster_config;
  logic        write_spacing;
  logic        write_status;
  logic        write_overrun_count;
  logic        write_ingest_errors;
  logic [4:0]  status_events;

  // HANDSHAKE

  assign handshake_rst = rst | peer_rst;

  bit_sync u_request_sync (
    .clk (clk),
    .rst (handshake_rst),
    .d   (request),
    .q   (request_sync)
  );

  assign start = request_sync & !acknowledge & !pending;

  always_ff @(posedge clk)
    if (handshake_rst)
      pending <= 1'b0;
    else
      pending <= start;

  always_ff @(posedge clk)
    if (handshake_rst)
      acknowledge <= 1'b0;
    else if (pending)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;

  // The request fields are held by the bridge while request is high, so
  // they are taken once here and the access runs from these copies.
  assign unused_byte_offset = ^request_address[1:0];

  always_ff @(posedge clk)
    if (start) begin
      access_address <= request_address[11:2];
      access_write   <= request_write;
      access_data    <= request_write_data;
    end

  // READ

  always_comb begin
    read_word = '0;
    listed    = 1'b0;
    if (access_address[9:6] == 4'h0)
      case (access_address[5:4])
        2'd0: begin
          listed = 1'b1;
          case (access_address)
            ADDRESS_ID:             read_word = IDENTIFIER;
            ADDRESS_TAP_SHIFT:      read_word[4:0] = tap_shift;
            ADDRESS_THRESHOLD:      read_word = threshold;
            ADDRESS_CLUSTER_CONFIG: read_word = {18'd0, window, 5'd0, gap};
            ADDRESS_SPACING:        read_word[3:0] = spacing;
            ADDRESS_STATUS:         read_word[4:0] = status;
            ADDRESS_OVERRUN_COUNT:  read_word[15:0] = overrun_count;
            ADDRESS_INGEST_ERRORS:  read_word[15:0] = ingest_errors;
            ADDRESS_TRACK_LIVE:     read_word[15:0] = track_live;
            ADDRESS_DOPPLER_VALID:  read_word[15:0] = doppler_valid;
            ADDRESS_POSITION_VALID: read_word = position_valid;
            ADDRESS_PROFILE_COUNT:  read_word[15:0] = profile_count;
            default:                listed = 1'b0;
          endcase
        end
        2'd1: begin
          listed    = 1'b1;
          read_word = {{16{doppler[access_address[3:0]][15]}}, doppler[access_address[3:0]]};
        end
        2'd2: begin
          listed    = 1'b1;
          read_word = step[access_address[3:0]];
        end
        default: ;
      endcase
  end

  always_ff @(posedge clk)
    if (pending) begin
      response_error     <= !listed;
      response_read_data <= read_word;
    end

  // WRITE STROBES

  always_comb begin
    write_tap_shift      = 1'b0;
    write_threshold      = 1'b0;
    write_cluster_config = 1'b0;
    write_spacing        = 1'b0;
    write_status         = 1'b0;
    write_overrun_count  = 1'b0;
    write_ingest_errors  = 1'b0;
    if (pending && access_write)
      case (access_address)
        ADDRESS_TAP_SHIFT:      write_tap_shift      = 1'b1;
        ADDRESS_THRESHOLD:      write_threshold      = 1'b1;
        ADDRESS_CLUSTER_CONFIG: write_cluster_config = 1'b1;
        ADDRESS_SPACING:        write_spacing        = 1'b1;
        ADDRESS_STATUS:         write_status         = 1'b1;
        ADDRESS_OVERRUN_COUNT:  write_overrun_count  = 1'b1;
        ADDRESS_INGEST_ERRORS:  write_ingest_errors  = 1'b1;
        default: ;
      endcase
  end

  // CONFIGURATION

  always_ff @(posedge clk)
    if (rst) begin
      tap_shift <= 5'd20;
      threshold <= 32'h0010_0000;
      gap       <= 3'd2;
      window    <= 6'd3;
      spacing   <= 4'd4;
    end else begin
      if (write_tap_shift)
        tap_shift <= access_data[4:0];
      if (write_threshold)
        threshold <= access_data;
      if (write_cluster_config) begin
        gap    <= access_data[2:0];
        window <= access_data[13:8];
      end
      if (write_spacing)
        spacing <= access_data[3:0];
    end

  // STATUS AND COUNTERS

  // An event in the cycle of a clearing write leaves its bit set
  assign status_events = {track_overflow, cluster_overflow, tap_saturated, ingest_error, overrun};

  always_ff @(posedge clk)
    if (rst)
      status <= '0;
    else if (write_status)
      status <= (status & ~access_data[4:0]) | status_events;
    else
      status <= status | status_events;

  // A write and an increment in the same cycle leave the counter at zero
  always_ff @(posedge clk)
    if (rst || write_overrun_count)
      overrun_count <= '0;
    else if (overrun && overrun_count != 16'hFFFF)
      overrun_count <= overrun_count + 16'd1;

  always_ff @(posedge clk)
    if (rst || write_ingest_errors)
      ingest_errors <= '0;
    else if (ingest_error && ingest_errors != 16'hFFFF)
      ingest_errors <= ingest_errors + 16'd1;

  always_ff @(posedge clk)
    if (rst)
      profile_count <= '0;
    else if (profile_done)
      profile_count <= profile_count + 16'd1;

endmodule
