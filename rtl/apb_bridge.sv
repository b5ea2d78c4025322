// APB3 slave on pclk, request side of the register handshake.
module apb_bridge (
  input  logic        pclk,
  input  logic        rst,        // presetn, synchronized
  input  logic        peer_rst,   // pclk copy of rst_n

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // HANDSHAKE
  output logic        request,
  output logic [11:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] response_read_data,
  input  logic        response_error
);

  logic bridge_rst;
  logic acknowledge_sync;
  logic start;
  logic complete;
  logic answer_reset;
  logic [11:2] word_address;
  logic unused_inputs;

  assign bridge_rst = rst | peer_rst;

  bit_sync u_acknowledge_sync (
    .clk (pclk),
    .rst (bridge_rst),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // REQUEST

  // A new request waits until the acknowledge of the last one has fallen
  assign start    = apb_psel & !apb_pready & !request & !acknowledge_sync;
  assign complete = request & acknowledge_sync;

  always_ff @(posedge pclk)
    if (bridge_rst)
      request <= 1'b0;
    else if (start)
      request <= 1'b1;
    else if (complete)
      request <= 1'b0;

  // Byte offsets are ignored, so only the word address is held. The access
  // phase follows from psel and the registered pready, so penable is not read.
  assign unused_inputs = ^{apb_paddr[1:0], apb_penable};
  assign request_address = {word_address, 2'b00};

  always_ff @(posedge pclk)
    if (start) begin
      word_address       <= apb_paddr[11:2];
      request_write      <= apb_pwrite;
      request_write_data <= apb_pwdata;
    end

  // RESPONSE

  // During either reset every access is answered with an error in its first
  // access cycle. The outputs come from flops, so the answer is prepared in
  // the cycle before.
  assign answer_reset = bridge_rst & apb_psel & !apb_pready;

  always_ff @(posedge pclk) begin
    apb_pready  <= answer_reset | complete;
    apb_pslverr <= answer_reset | (complete & response_error);
    apb_prdata  <= (complete & !bridge_rst) ? response_read_data : '0;
  end

endmodule
