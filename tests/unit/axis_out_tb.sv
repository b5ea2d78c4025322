// Pushes numbered beats through the skid buffer against random back-pressure and checks order, stability and throughput.
module axis_out_tb;

  localparam int CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst;
  logic        beat_valid;
  logic        beat_ready;
  logic [47:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;
  logic [47:0] m_axis_tdata;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;

  axis_out dut (
    .clk           (clk),
    .rst           (rst),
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

  always #5 clk = ~clk;

  int          failed  = 0;
  int          entered = 0;
  int          left    = 0;
  logic [56:0] queue [$];

  task automatic fail(input string message);
    failed++;
    if (failed <= 10) begin
      $error("%s", message);
    end
  endtask

  // STIMULUS
  // Each phase of the run uses its own odds for a source beat and for m_axis_tready.
  int source_odds;
  int sink_odds;
  int sequence_number = 0;

  initial begin
    rst           = 1'b1;
    beat_valid    = 1'b0;
    beat_data     = 'x;
    beat_user     = 'x;
    beat_last     = 'x;
    m_axis_tready = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      case ((cycle / 2000) % 5)
        0: begin source_odds = 100; sink_odds = 100; end
        1: begin source_odds = 50;  sink_odds = 50;  end
        2: begin source_odds = 100; sink_odds = 20;  end
        3: begin source_odds = 10;  sink_odds = 90;  end
        default: begin source_odds = 70; sink_odds = 0; end
      endcase
      if (!beat_valid || beat_ready || $urandom_range(99) < 20) begin
        beat_valid = $urandom_range(99) < source_odds;
        sequence_number++;
        beat_data = {sequence_number[15:0], 32'($urandom())};
        beat_user = 8'($urandom());
        beat_last = 1'($urandom());
      end
      rst = cycle == 25000 || cycle == 25001;
      #2;
      m_axis_tready = $urandom_range(99) < sink_odds;
      @(negedge clk);
    end
    beat_valid    = 1'b0;
    m_axis_tready = 1'b1;
    repeat (4) @(negedge clk);
    if (queue.size() != 0) begin
      fail($sformatf("%0d beats never left", queue.size()));
    end
    $display("axis_out_tb: %0d beats entered, %0d left", entered, left);
    if (failed == 0) begin
      $display("axis_out_tb: PASSED");
    end else begin
      $error("axis_out_tb: FAILED, %0d errors", failed);
    end
    $finish;
  end

  // READY COMES FROM A FLOP
  logic ready_early;

  always @(negedge clk) begin
    #1;
    ready_early = beat_ready;
    #3;
    if (beat_ready !== ready_early) begin
      fail("beat_ready follows m_axis_tready within a cycle");
    end
  end

  // SCOREBOARD
  logic        held_valid = 1'b0;
  logic [56:0] held_beat;
  logic        ready_at_last_edge = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      queue.delete();
      held_valid = 1'b0;
    end else begin
      if (held_valid && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== held_beat)) begin
        fail("a stalled output beat changed");
      end
      if (m_axis_tvalid === 1'b1) begin
        if ($isunknown({m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
          fail("valid output beat has unknown bits");
        end
      end
      if (m_axis_tvalid && m_axis_tready) begin
        left++;
        if (queue.size() == 0) begin
          fail("a beat left that never entered");
        end else if (queue.pop_front() !== {m_axis_tdata, m_axis_tuser, m_axis_tlast}) begin
          fail($sformatf("beat %0d left changed or out of order", left));
        end
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_beat  = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
      if (beat_valid && beat_ready) begin
        entered++;
        queue.push_back({beat_data, beat_user, beat_last});
      end
      if (ready_at_last_edge && !beat_ready) begin
        fail("the buffer refuses a beat after a cycle with m_axis_tready high");
      end
      ready_at_last_edge = m_axis_tready;
      if (queue.size() > 2) begin
        fail("more than two beats held");
      end
    end
  end

  // RESET STATE
  logic reset_sampled;

  always @(posedge clk) begin
    reset_sampled = rst;
    #1;
    if (reset_sampled && (m_axis_tvalid !== 1'b0 || beat_ready !== 1'b1)) begin
      fail("buffer not empty after reset");
    end
  end

endmodule
