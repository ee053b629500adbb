// Testbench of the 90 MHz speed grade's own logic, one case a run (+test=NAME)
`timescale 1ns/1ps

module burwell_vd_90_tb;

  localparam int CaseCount = 6;
  localparam real RingHalfPeriod = 20.0;
  localparam real Skew = 1.0;

  // Ports
  logic clk;
  logic rst_n;
  logic in_valid;
  logic [39:0] in_data;
  logic in_erase;
  logic out_valid;
  logic [10:0] out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  // The window case drives the ports in its own runs.
  bit window_selected = $test$plusargs("test=window_result");
  logic window_in_valid;
  logic [39:0] window_in_data;
  logic window_in_erase;
  logic window_ring_in_valid;
  logic [7:0] window_ring_in_data;

  // So does the ring reset case, which also pulls ring_rst_n low.
  bit flip_selected = $test$plusargs("test=ring_flip");
  logic flip_ring_rst_n;
  logic flip_in_valid;
  logic [39:0] flip_in_data;
  logic flip_in_erase;
  logic flip_ring_in_valid;
  logic [7:0] flip_ring_in_data;

  burwell_vd dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(window_selected ? window_in_valid : flip_selected ? flip_in_valid : in_valid),
    .in_data(window_selected ? window_in_data : flip_selected ? flip_in_data : in_data),
    .in_erase(window_selected ? window_in_erase : flip_selected ? flip_in_erase : in_erase),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n & flip_ring_rst_n),
    .ring_in_valid(window_selected ? window_ring_in_valid : flip_selected ? flip_ring_in_valid : ring_in_valid),
    .ring_in_data(window_selected ? window_ring_in_data : flip_selected ? flip_ring_in_data : ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Core clock
  function automatic real period_plusarg();
    real value;

    if (!$value$plusargs("period_ns=%f", value))
      value = 11.111;
    return value;
  endfunction

  real period_ns = period_plusarg();

  initial begin
    clk = 1'b0;
    #(period_ns / 2.0);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an offset that no core edge shares. The switch,
  // window and ring reset cases may stretch one low phase to put a later ring
  // edge at an exact time.
  int ring_stretch_ps;
  int window_stretch_ps;
  int flip_stretch_ps;

  initial begin
    ring_clk = 1'b0;
    #7.3;
    forever begin
      #(RingHalfPeriod) ring_clk = ~ring_clk;
      if (!ring_clk && ring_stretch_ps + window_stretch_ps + flip_stretch_ps > 0)
        #((ring_stretch_ps + window_stretch_ps + flip_stretch_ps) / 1000.0);
    end
  end

  // Resets, released between edges
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    #(Skew);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    #(Skew);
    rst_n = 1'b1;
  end

  // Cases
  logic [CaseCount-1:0] done;
  int errors [CaseCount];

  acs_compare_case u_acs_compare (
    .clk(clk),
    .done(done[0]),
    .errors(errors[0])
  );

  difference_case u_difference (
    .clk(clk),
    .done(done[1]),
    .errors(errors[1])
  );

  switch_phases_case u_switch_phases (
    .clk(clk),
    .done(done[2]),
    .errors(errors[2]),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_erase(in_erase),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_stretch_ps(ring_stretch_ps)
  );

  start_case u_start (
    .clk(clk),
    .done(done[3]),
    .errors(errors[3])
  );

  window_result_case u_window_result (
    .clk(clk),
    .done(done[4]),
    .errors(errors[4]),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .in_valid(window_in_valid),
    .in_data(window_in_data),
    .in_erase(window_in_erase),
    .ring_in_valid(window_ring_in_valid),
    .ring_in_data(window_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_stretch_ps(window_stretch_ps)
  );

  ring_flip_case u_ring_flip (
    .clk(clk),
    .done(done[5]),
    .errors(errors[5]),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .flip_ring_rst_n(flip_ring_rst_n),
    .in_valid(flip_in_valid),
    .in_data(flip_in_data),
    .in_erase(flip_in_erase),
    .out_valid(out_valid),
    .out_data(out_data),
    .ring_in_valid(flip_ring_in_valid),
    .ring_in_data(flip_ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_stretch_ps(flip_stretch_ps)
  );

  // Verdict
  string test_name;
  string known [CaseCount] = '{"acs_compare", "differences", "switch_phases", "start", "window_result", "ring_flip"};
  int total_errors;

  function automatic int error_sum();
    int sum;

    sum = read_clear::errors;
    foreach (errors[i])
      sum += errors[i];
    return sum;
  endfunction

  task automatic finish_run(bit passed);
    $display("%s: %0d errors", test_name, total_errors);
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    bit selected;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    $display("test %s, clock period %0.3f ns", test_name, period_ns);
    selected = 0;
    foreach (known[i])
      selected |= (known[i] == test_name);
    if (!selected) begin
      total_errors = 1;
      $display("unknown test '%s'", test_name);
      finish_run(1'b0);
    end
    #1;
    wait (&done);
    total_errors = error_sum();
    finish_run(total_errors == 0);
  end

  // Watchdog
  int cycle = 0;
  int watchdog_cycles = 2000000;

  initial void'($value$plusargs("watchdog_cycles=%d", watchdog_cycles));

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      total_errors = error_sum() + 1;
      $display("watchdog: %s still running after %0d cycles, done %b", test_name, watchdog_cycles, done);
      finish_run(1'b0);
    end
  end

endmodule
