// Per-path Doppler estimator of one carrier, the partition hardened on ASAP7.
module doppler #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // WEST STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // EAST STREAM
  output logic [47:0] m_axis_tdata,
  output logic [7:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // SLOT BUS
  input  logic [23:0] slot_in,
  output logic [23:0] slot_out
);

  // RESETS

  logic rst_clk;       // rst_n in clk
  logic preset_pclk;   // presetn in pclk
  logic rst_pclk;      // rst_n carried into pclk
  logic preset_clk;    // presetn carried into clk

  reset_sync u_rst_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst_clk)
  );

  reset_sync u_preset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst       (preset_pclk)
  );

  reset_cross u_rst_to_pclk (
    .clk       (pclk),
    .rst_in    (rst_clk),
    .test_mode (test_mode),
    .rst       (rst_pclk)
  );

  reset_cross u_preset_to_clk (
    .clk       (clk),
    .rst_in    (preset_pclk),
    .test_mode (test_mode),
    .rst       (preset_clk)
  );

  // Two registered fan-out stages, one register per branch and stage
  logic [5:0] rst_stage;
  logic       rst_front;       // ingest, tap_round
  logic       rst_lanes;       // transform with its lanes
  logic       rst_post;        // cluster, correlator
  logic       rst_rotator;     // rotator, slot_timing
  logic       rst_output;      // axis_out
  logic       rst_registers;   // reg_file

  always_ff @(posedge clk) begin
    rst_stage     <= {6{rst_clk}};
    rst_front     <= rst_stage[0];
    rst_lanes     <= rst_stage[1];
    rst_post      <= rst_stage[2];
    rst_rotator   <= rst_stage[3];
    rst_output    <= rst_stage[4];
    rst_registers <= rst_stage[5];
  end

  // TEST

  // Scan chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

  // CLOCK GATES

  // A gated branch keeps its clock while its reset is asserted, because its
  // scan flops have no reset pin.
  logic lanes_busy;
  logic hold;
  logic profile_done;
  logic rotator_busy;
  logic symbol_strobe;
  logic track_new;
  logic track_update;
  logic lanes_clk;
  logic post_clk;
  logic rotator_clk;

  clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (lanes_busy | rst_lanes),
    .test_enable (scan_en),
    .gated_clk   (lanes_clk)
  );

  // Post-processing runs from profile_done until hold falls
  clock_gate u_gate_post (
    .clk         (clk),
    .enable      (hold | profile_done | rst_post),
    .test_enable (scan_en),
    .gated_clk   (post_clk)
  );

  clock_gate u_gate_rotator (
    .clk         (clk),
    .enable      (rotator_busy | symbol_strobe | track_new | track_update | rst_rotator),
    .test_enable (scan_en),
    .gated_clk   (rotator_clk)
  );

  // REGISTERS

  logic        request;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic [31:0] response_read_data;
  logic        response_error;

  logic [4:0]  tap_shift;
  logic [31:0] threshold;
  logic [2:0]  gap;
  logic [5:0]  window;
  logic [3:0]  spacing;

  logic              overrun;
  logic              ingest_error;
  logic              tap_saturated;
  logic              cluster_overflow;
  logic              track_overflow;
  logic [15:0]       track_live;
  logic [15:0]       doppler_valid;
  logic [31:0]       position_valid;
  logic [15:0][15:0] track_dopplers;
  logic [15:0][31:0] track_steps;

  apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .rst                (preset_pclk),
    .peer_rst           (rst_pclk),
    .apb_paddr          (apb_paddr),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  reg_file u_reg_file (
    .clk                (clk),
    .rst                (rst_registers),
    .peer_rst           (preset_clk),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .tap_shift          (tap_shift),
    .threshold          (threshold),
    .gap                (gap),
    .window             (window),
    .spacing            (spacing),
    .overrun            (overrun),
    .ingest_error       (ingest_error),
    .tap_saturated      (tap_saturated),
    .cluster_overflow   (cluster_overflow),
    .track_overflow     (track_overflow),
    .profile_done       (profile_done),
    .track_live         (track_live),
    .doppler_valid      (doppler_valid),
    .position_valid     (position_valid),
    .doppler            (track_dopplers),
    .step               (track_steps)
  );

  // INGEST AND BUFFERS

  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address;
  logic [63:0] buffer_data;
  logic        block_valid;
  logic        block_buffer;
  logic [1:0]  block_antenna;
  logic [5:0]  block_symbol;
  logic        block_take;
  logic        buffer_release;

  logic        read_enable;
  logic        read_buffer;
  logic [7:0]  read_address;
  logic [63:0] read_data;
  logic        read_buffer_last;   // buffer read in the cycle before
  logic [1:0][63:0] buffer_read_data;

  ingest u_ingest (
    .clk            (clk),
    .rst            (rst_front),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .buffer_write   (buffer_write),
    .buffer_address (buffer_address),
    .buffer_data    (buffer_data),
    .block_valid    (block_valid),
    .block_buffer   (block_buffer),
    .block_antenna  (block_antenna),
    .block_symbol   (block_symbol),
    .block_take     (block_take),
    .buffer_release (buffer_release),
    .ingest_error   (ingest_error)
  );

  // Ingest never fills the buffer that the transform reads
  sram_256x64 u_pingpong_0 (
    .clk        (clk),
    .enable     (buffer_write[0] | (read_enable & !read_buffer)),
    .write      (buffer_write[0]),
    .address    (buffer_write[0] ? buffer_address : read_address),
    .write_data (buffer_data),
    .read_data  (buffer_read_data[0])
  );

  sram_256x64 u_pingpong_1 (
    .clk        (clk),
    .enable     (buffer_write[1] | (read_enable & read_buffer)),
    .write      (buffer_write[1]),
    .address    (buffer_write[1] ? buffer_address : read_address),
    .write_data (buffer_data),
    .read_data  (buffer_read_data[1])
  );

  always_ff @(posedge clk)
    read_buffer_last <= read_buffer;

  assign read_data = buffer_read_data[read_buffer_last];

  // TRANSFORM

  logic                group_valid;
  logic [4:0]          group_index;
  logic [LANES*40-1:0] group_re;
  logic [LANES*40-1:0] group_im;
  logic [1:0]          profile_antenna;
  logic [5:0]          profile_symbol;
  logic [4:0]          profile_shift;
  logic [1:0]          hold_antenna;

  transform #(
    .LANES (LANES)
  ) u_transform (
    .clk             (clk),
    .lane_clk        (lanes_clk),
    .rst             (rst_lanes),
    .block_valid     (block_valid),
    .block_buffer    (block_buffer),
    .block_antenna   (block_antenna),
    .block_symbol    (block_symbol),
    .block_take      (block_take),
    .buffer_release  (buffer_release),
    .tap_shift       (tap_shift),
    .read_enable     (read_enable),
    .read_buffer     (read_buffer),
    .read_address    (read_address),
    .read_data       (read_data),
    .hold_antenna    (hold_antenna),
    .hold            (hold),
    .lanes_busy      (lanes_busy),
    .group_valid     (group_valid),
    .group_index     (group_index),
    .group_re        (group_re),
    .group_im        (group_im),
    .profile_antenna (profile_antenna),
    .profile_symbol  (profile_symbol),
    .profile_shift   (profile_shift)
  );

  // TAPS AND BANKS

  logic [3:0]           bank_write;
  logic [7:0]           bank_address;
  logic [63:0]          bank_data;
  logic [3:0][7:0][5:0] position_number;
  logic [1:0]           done_antenna;
  logic [5:0]           done_symbol;

  logic                 post_read;
  logic [1:0]           post_bank;
  logic [7:0]           post_address;
  logic [63:0]          post_read_data;
  logic [1:0]           post_bank_last;   // bank read in the cycle before
  logic [3:0][63:0]     bank_read_data;

  tap_round #(
    .LANES (LANES)
  ) u_tap_round (
    .clk             (clk),
    .rst             (rst_front),
    .group_valid     (group_valid),
    .group_index     (group_index),
    .group_re        (group_re),
    .group_im        (group_im),
    .profile_antenna (profile_antenna),
    .profile_symbol  (profile_symbol),
    .profile_shift   (profile_shift),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_data       (bank_data),
    .position_valid  (position_valid),
    .position_number (position_number),
    .profile_done    (profile_done),
    .done_antenna    (done_antenna),
    .done_symbol     (done_symbol),
    .tap_saturated   (tap_saturated)
  );

  logic [3:0]           bank_enable;
  logic [3:0][7:0]      bank_port_address;

  // A bank is written by tap_round and read by post-processing, never both
  // in one cycle.
  always_comb
    for (int bank = 0; bank < 4; bank++) begin
      bank_enable[bank]       = bank_write[bank] | (post_read & (post_bank == 2'(bank)));
      bank_port_address[bank] = bank_write[bank] ? bank_address : post_address;
    end

  sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_port_address[0]),
    .write_data (bank_data),
    .read_data  (bank_read_data[0])
  );

  sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_port_address[1]),
    .write_data (bank_data),
    .read_data  (bank_read_data[1])
  );

  sram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_port_address[2]),
    .write_data (bank_data),
    .read_data  (bank_read_data[2])
  );

  sram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_port_address[3]),
    .write_data (bank_data),
    .read_data  (bank_read_data[3])
  );

  always_ff @(posedge clk)
    post_bank_last <= post_bank;

  assign post_read_data = bank_read_data[post_bank_last];

  // SLOT TIMING

  logic       slot_strobe;
  logic [3:0] symbol_index;
  logic [1:0] slot_number;

  slot_timing u_slot_timing (
    .clk           (clk),
    .rst           (rst_rotator),
    .slot_in       (slot_in),
    .slot_out      (slot_out),
    .symbol_strobe (symbol_strobe),
    .slot_strobe   (slot_strobe),
    .symbol_index  (symbol_index),
    .slot_number   (slot_number)
  );

  // POST-PROCESSING

  logic                 history_enable;
  logic                 history_write;
  logic [5:0]           history_address;
  logic [27:0]          history_write_data;
  logic [27:0]          history_read_data;

  logic                 correlate_start;
  logic [1:0]           correlate_antenna;
  logic [1:0]           correlate_track;
  logic [5:0]           correlate_first;
  logic [5:0]           correlate_last;
  logic [3:0]           correlate_spacing;
  logic [7:0]           correlate_position_valid;
  logic [7:0][5:0]      correlate_position_number;
  logic                 correlate_read;
  logic [7:0]           correlate_address;

  logic [3:0]           track_new_index;
  logic [3:0]           track_index;
  logic [15:0]          track_doppler;
  logic                 track_doppler_valid;
  logic [31:0]          track_step;

  // The cluster reads only the peak field of an entry
  logic unused_fields;

  assign unused_fields = ^{history_read_data[27:6]};

  cluster u_cluster (
    .clk                       (post_clk),
    .clk_free                  (clk),
    .rst                       (rst_post),
    .profile_done              (profile_done),
    .done_antenna              (done_antenna),
    .done_symbol               (done_symbol),
    .position_valid            (position_valid),
    .position_number           (position_number),
    .threshold                 (threshold),
    .gap                       (gap),
    .window                    (window),
    .spacing                   (spacing),
    .slot_strobe               (slot_strobe),
    .slot_number               (slot_number),
    .hold                      (hold),
    .hold_antenna              (hold_antenna),
    .post_read                 (post_read),
    .post_bank                 (post_bank),
    .post_address              (post_address),
    .post_read_data            (post_read_data),
    .history_enable            (history_enable),
    .history_write             (history_write),
    .history_address           (history_address),
    .history_write_data        (history_write_data),
    .history_read_data         (history_read_data[5:0]),
    .correlate_start           (correlate_start),
    .correlate_antenna         (correlate_antenna),
    .correlate_track           (correlate_track),
    .correlate_first           (correlate_first),
    .correlate_last            (correlate_last),
    .correlate_spacing         (correlate_spacing),
    .correlate_position_valid  (correlate_position_valid),
    .correlate_position_number (correlate_position_number),
    .correlate_read            (correlate_read),
    .correlate_address         (correlate_address),
    .correlate_done            (track_update),
    .track_new                 (track_new),
    .track_new_index           (track_new_index),
    .track_live                (track_live),
    .cluster_overflow          (cluster_overflow),
    .track_overflow            (track_overflow)
  );

  sram_64x28 u_history (
    .clk        (post_clk),
    .enable     (history_enable),
    .write      (history_write),
    .address    (history_address),
    .write_data (history_write_data),
    .read_data  (history_read_data)
  );

  correlator u_correlator (
    .clk                       (post_clk),
    .rst                       (rst_post),
    .correlate_start           (correlate_start),
    .correlate_antenna         (correlate_antenna),
    .correlate_track           (correlate_track),
    .correlate_first           (correlate_first),
    .correlate_last            (correlate_last),
    .correlate_spacing         (correlate_spacing),
    .correlate_position_valid  (correlate_position_valid),
    .correlate_position_number (correlate_position_number),
    .correlate_read            (correlate_read),
    .correlate_address         (correlate_address),
    .post_read_data            (post_read_data),
    .track_update              (track_update),
    .track_index               (track_index),
    .track_doppler             (track_doppler),
    .track_doppler_valid       (track_doppler_valid),
    .track_step                (track_step)
  );

  // ROTATION AND EAST OUTPUT

  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;

  rotator u_rotator (
    .clk                 (rotator_clk),
    .rst                 (rst_rotator),
    .symbol_strobe       (symbol_strobe),
    .symbol_index        (symbol_index),
    .track_live          (track_live),
    .track_new           (track_new),
    .track_new_index     (track_new_index),
    .track_update        (track_update),
    .track_index         (track_index),
    .track_doppler       (track_doppler),
    .track_doppler_valid (track_doppler_valid),
    .track_step          (track_step),
    .beat_valid          (beat_valid),
    .beat_ready          (beat_ready),
    .beat_data           (beat_data),
    .beat_user           (beat_user),
    .beat_last           (beat_last),
    .overrun             (overrun),
    .rotator_busy        (rotator_busy),
    .doppler             (track_dopplers),
    .step                (track_steps),
    .doppler_valid       (doppler_valid)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .rst           (rst_output),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
