// One four-phase crossing, sender and receiver on unrelated clocks, with the sender reset at its
// minimum length in every phase of a transfer (Interface, Minimum lengths). Every image that the
// receiver captures must be the one that the sender last loaded: a reset never changes held data.
`timescale 1ns / 1ps
module cdc_tb;

  localparam int WIDTH = 24;
  localparam int TRANSFERS = 400;

  // Plusargs: +send_ps and +receive_ps give the clock periods, +reset_ps the sender reset's length
  int unsigned send_ps;
  int unsigned receive_ps;
  int unsigned reset_ps;

  logic send_clk = 1'b0;
  logic receive_clk = 1'b0;
  logic send_rst_n = 1'b0;
  logic receive_rst_n = 1'b0;

  logic             send = 1'b0;
  logic [WIDTH-1:0] image = '0;
  logic             load;
  logic             idle;
  logic             req;
  logic             ack;
  logic [WIDTH-1:0] held;
  logic             capture;

  fre_cdc_sender #(
    .WIDTH (WIDTH)
  ) u_sender (
    .clk     (send_clk),
    .rst_n   (send_rst_n),
    .scan_en (1'b0),
    .send    (send),
    .image   (image),
    .load    (load),
    .idle    (idle),
    .req     (req),
    .ack     (ack),
    .held    (held)
  );

  fre_cdc_receiver u_receiver (
    .clk     (receive_clk),
    .rst_n   (receive_rst_n),
    .req     (req),
    .enable  (1'b1),
    .ack     (ack),
    .capture (capture)
  );

  int unsigned errors = 0;
  int unsigned loads = 0;
  int unsigned captures = 0;
  int unsigned resets = 0;
  int unsigned captures_in_reset = 0;
  logic [WIDTH-1:0] loaded = '0;
  bit loaded_known = 1'b0;
  bit captured_since_load = 1'b0;
  bit reset_since_load = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10)
      $display("CDC FAIL %s at %0t ps", text, $time);
  endfunction

  initial begin
    if (!$value$plusargs("send_ps=%d", send_ps))
      send_ps = 2000;
    if (!$value$plusargs("receive_ps=%d", receive_ps))
      receive_ps = 741;
    if (!$value$plusargs("reset_ps=%d", reset_ps))
      reset_ps = 8000;
  end

  initial begin
    #1;
    forever #(real'(send_ps) / 2000.0) send_clk = ~send_clk;
  end

  initial begin
    #1.3;
    forever #(real'(receive_ps) / 2000.0) receive_clk = ~receive_clk;
  end

  // Scoreboard at the sender: the image of the last load
  // A load ahead of the previous image's capture is allowed only after a reset cut that one off.
  always @(posedge send_clk) begin
    if (!send_rst_n)
      reset_since_load <= 1'b1;
    if (load) begin
      if (loaded_known && !captured_since_load && !reset_since_load)
        fail("a load before the previous image was captured");
      loaded <= image;
      loaded_known <= 1'b1;
      captured_since_load <= 1'b0;
      reset_since_load <= 1'b0;
      loads++;
    end
  end

  // Scoreboard at the receiver: what it captures, as the design's receiving register would
  always @(posedge receive_clk) begin
    if (capture) begin
      captures++;
      if (!send_rst_n)
        captures_in_reset++;
      if (!loaded_known)
        fail("a capture with no image loaded");
      else if (held !== loaded)
        fail($sformatf("held: captured %h, the sender loaded %h", held, loaded));
      if (captured_since_load)
        fail("the same image captured twice");
      captured_since_load <= 1'b1;
    end
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $display("CDC FAIL watchdog");
    $finish;
  end

  initial begin : stimulus
    int unsigned offset_ps;
    int unsigned completed;

    // Both sides from reset
    #(20 * receive_ps / 1000.0 + 20 * send_ps / 1000.0);
    @(posedge send_clk) send_rst_n <= 1'b1;
    @(posedge receive_clk) receive_rst_n <= 1'b1;

    // Each transfer: a new nonzero image, then a sender reset at an offset that walks across the
    // whole handshake in steps finer than either period, or no reset every fourth transfer
    for (int unsigned transfer = 0; transfer < TRANSFERS; transfer++) begin
      @(posedge send_clk);
      wait (idle && send_rst_n);
      @(posedge send_clk);
      image <= WIDTH'($urandom) | WIDTH'(1);
      send <= 1'b1;
      @(posedge send_clk);
      while (!load) @(posedge send_clk);
      send <= 1'b0;
      if (transfer % 4 == 3) begin
        // Undisturbed: captured within the handshake's round trip
        completed = 0;
        fork
          begin
            wait (captured_since_load);
            completed = 1;
          end
          #(8 * (send_ps + receive_ps) / 1000.0);
        join_any
        disable fork;
        if (!completed)
          fail("an undisturbed image not captured within eight cycles of each clock");
      end else begin
        offset_ps = (transfer * 97) % (6 * receive_ps + 3 * send_ps);
        #(offset_ps / 1000.0);
        send_rst_n <= 1'b0;
        resets++;
        #(reset_ps / 1000.0);
        @(posedge send_clk) send_rst_n <= 1'b1;
      end
    end

    // A last image after the last reset still crosses
    @(posedge send_clk);
    wait (idle && send_rst_n);
    @(posedge send_clk);
    image <= WIDTH'(24'hA5A5A5);
    send <= 1'b1;
    @(posedge send_clk);
    while (!load) @(posedge send_clk);
    send <= 1'b0;
    #(8 * (send_ps + receive_ps) / 1000.0);
    if (!captured_since_load)
      fail("the last image not captured");

    $display("- %0d loads, %0d captures, %0d sender resets, %0d captures while the sender was in reset",
             loads, captures, resets, captures_in_reset);
    if (captures_in_reset == 0)
      fail("no capture fell inside a sender reset, so the sweep did not reach the case");
    if (errors == 0)
      $display("CDC PASS held");
    else
      $display("CDC FAIL %0d errors", errors);
    $finish;
  end

endmodule
