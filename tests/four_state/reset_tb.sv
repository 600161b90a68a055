`timescale 1ns/1ps

module reset_tb;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic [4:0]   hit_valid = '0;
  logic [63:0]  hit_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  wire          track_valid;
  wire  [63:0]  track_word;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [7:0]   scan_out;

  integer       errors = 0;
  integer       checks = 0;
  integer       timeouts = 0;

  congaree_trg dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .hit0_valid  (hit_valid[0]),
    .hit0_data   (hit_data),
    .hit1_valid  (hit_valid[1]),
    .hit1_data   (hit_data),
    .hit2_valid  (hit_valid[2]),
    .hit2_data   (hit_data),
    .hit3_valid  (hit_valid[3]),
    .hit3_data   (hit_data),
    .hit4_valid  (hit_valid[4]),
    .hit4_data   (hit_data),
    .track_valid (track_valid),
    .track_word  (track_word),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #6.289 clk = ~clk;
  always #25.0 reg_clk = ~reg_clk;

  // control state inside the slice, under the same names in the RTL and the netlist
  wire  [7:0]   control_state = {dut.core_rst_n, dut.bus_rst_n, dut.control_enable, dut.accept,
                                 dut.evaluate, dut.misaligned, dut.fitter_active, dut.idle};

  // outputs and control state sampled mid-cycle on both clocks once the resets have acted
  task automatic check_outputs(input string clock_name);
    checks = checks + 1;
    if ($isunknown(track_valid) || $isunknown(track_word) || $isunknown(reg_ack) || $isunknown(reg_rdata) ||
        $isunknown(scan_out) || $isunknown(control_state)) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("FAIL %t (%s): track_valid=%b reg_ack=%b control_state=%b track_word=%h reg_rdata=%h scan_out=%b",
                 $realtime, clock_name, track_valid, reg_ack, control_state, track_word, reg_rdata, scan_out);
    end
  endtask

  // handshake wait, bounded so that a stuck port ends the run as a failure
  task automatic wait_ack(input logic level);
    for (int cycle = 0; cycle < 20 && reg_ack !== level; cycle++)
      @(posedge reg_clk);
    if (reg_ack !== level) begin
      timeouts = timeouts + 1;
      $display("FAIL %t: reg_ack did not reach %b", $realtime, level);
    end
  endtask

  logic judging = 1'b0;

  always @(negedge clk)
    if (judging)
      check_outputs("clk");

  always @(negedge reg_clk)
    if (judging)
      check_outputs("reg_clk");

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // The resets are driven here only. A declared 0 overwritten at time 0 made a zero-width reset
    // pulse that the flip-flop primitives of the cells acted on, so the netlist came out of reset
    // even with +skip_reset, the check's bad run in which the resets never act.
    rst_n = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    reg_rst_n = rst_n;

    repeat (6) @(posedge reg_clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // two synchronizer edges on each clock, then every output must be known
    repeat (3) @(posedge reg_clk);
    judging = 1'b1;

    // a write and a read of CONTROL on the way
    @(posedge reg_clk);
    reg_addr = 16'h0000;
    reg_wdata = 32'h0000_0001;
    reg_write = 1'b1;
    reg_req = 1'b1;
    wait_ack(1'b1);
    @(posedge reg_clk);
    reg_req = 1'b0;
    wait_ack(1'b0);
    @(posedge reg_clk);
    reg_write = 1'b0;
    reg_req = 1'b1;
    wait_ack(1'b1);
    @(posedge reg_clk);
    reg_req = 1'b0;

    repeat (40) @(posedge reg_clk);
    if (errors == 0 && timeouts == 0 && checks > 100)
      $display("FOUR-STATE PASS: %0d samples, no unknown output or control state after reset", checks);
    else
      $display("FOUR-STATE FAIL: %0d of %0d samples unknown, %0d handshake time-outs", errors, checks, timeouts);
    $finish;
  end

  // watchdog
  initial begin
    #20000;
    $display("FOUR-STATE FAIL: watchdog");
    $finish;
  end

endmodule
