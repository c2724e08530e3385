// Tracker stage testbench: NCO table and down mixer over every table entry and the saturating corners, then the
// CIC interpolator and up mixer on estimates up to full scale, both against the reference model's stage functions.

`timescale 1ns / 1ps

module tb_stages;

  localparam int LENGTH    = 4096;
  localparam int FRAMES    = 40;
  localparam int UP_LENGTH = 128 * FRAMES;
  localparam int START     = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5715 clk = ~clk;

  logic [31:0] down_input [LENGTH];
  logic [31:0] down_output [LENGTH];
  logic [31:0] up_input [FRAMES];
  logic [31:0] up_output [UP_LENGTH];
  string       directory;
  int          errors = 0;
  int          checked = 0;
  int          cycle = 0;

  // Down path: phase of sample t in cycle START + t, the sample two cycles later, m(t) two cycles after that
  logic               down_clear;
  logic [31:0]        down_phase;
  logic signed [11:0] down_cosine;
  logic signed [11:0] down_sine;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] mixed_i;
  logic signed [11:0] mixed_q;
  logic               live;

  nbic_nco u_down_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (down_clear),
    .advance   (1'b1),
    .frequency (32'h0040_0000),
    .phase     (down_phase),
    .cosine    (down_cosine),
    .sine      (down_sine)
  );

  nbic_mixer u_mixer (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (1'b0),
    .live     (live),
    .sample_i (sample_i),
    .sample_q (sample_q),
    .cosine   (down_cosine),
    .sine     (down_sine),
    .mixed_i  (mixed_i),
    .mixed_q  (mixed_q)
  );

  // Up path: g3_n enters the integrators in cycle START + 128 n, with the replayed phase of sample t in START + t
  logic               holding_load;
  logic               holding_clk;
  logic               insert;
  logic signed [15:0] estimate_i;
  logic signed [15:0] estimate_q;
  logic signed [13:0] interpolated_i;
  logic signed [13:0] interpolated_q;
  logic [31:0]        up_phase;
  logic signed [11:0] up_cosine;
  logic signed [11:0] up_sine;
  logic signed [11:0] est_i;
  logic signed [11:0] est_q;

  nbic_clock_gate u_cg_holding (
    .clk         (clk),
    .enable      (holding_load | down_clear),
    .test_enable (1'b0),
    .gated_clk   (holding_clk)
  );

  nbic_cic_interpolator u_interpolator_i (
    .clk          (clk),
    .holding_clk  (holding_clk),
    .rst_n        (rst_n),
    .clear        (down_clear),
    .insert       (insert),
    .estimate     (estimate_i),
    .interpolated (interpolated_i)
  );

  nbic_cic_interpolator u_interpolator_q (
    .clk          (clk),
    .holding_clk  (holding_clk),
    .rst_n        (rst_n),
    .clear        (down_clear),
    .insert       (insert),
    .estimate     (estimate_q),
    .interpolated (interpolated_q)
  );

  nbic_nco u_up_nco (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (down_clear),
    .advance   (1'b1),
    .frequency (32'h0123_4567),
    .phase     (up_phase),
    .cosine    (up_cosine),
    .sine      (up_sine)
  );

  nbic_mixer #(.INPUT_WIDTH(14), .SHIFT(13), .UP(1'b1)) u_up_mixer (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (down_clear),
    .live     (1'b1),
    .sample_i (interpolated_i),
    .sample_q (interpolated_q),
    .cosine   (up_cosine),
    .sine     (up_sine),
    .mixed_i  (est_i),
    .mixed_q  (est_q)
  );

  initial begin
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case");
    $readmemh({directory, "/down_input.hex"}, down_input);
    $readmemh({directory, "/down_output.hex"}, down_output);
    $readmemh({directory, "/up_input.hex"}, up_input);
    $readmemh({directory, "/up_output.hex"}, up_output);
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
  end

  // Stimulus for the cycle that starts at this edge
  always_ff @(posedge clk) begin
    int t;
    int frame;
    cycle <= cycle + 1;
    down_clear <= cycle == START - 1;

    t = cycle - START - 2;
    live     <= t >= 0 && t < LENGTH;
    sample_i <= t >= 0 && t < LENGTH ? down_input[t][11:0] : '0;
    sample_q <= t >= 0 && t < LENGTH ? down_input[t][23:12] : '0;

    // holding register loaded in cycle START + 128 n - 2, inserted from cycle START + 128 n - 1
    frame        = (cycle - START + 2) / 128;
    holding_load <= cycle - START + 2 >= 0 && (cycle - START + 2) % 128 == 0 && frame < FRAMES;
    estimate_i   <= frame < FRAMES ? up_input[frame][15:0] : '0;
    estimate_q   <= frame < FRAMES ? up_input[frame][31:16] : '0;
    insert       <= cycle - START + 1 >= 0 && (cycle - START + 1) % 128 == 0;
  end

  // Checks on the cycle that ends at this edge
  always_ff @(posedge clk) begin
    int t;
    t = cycle - 1 - START - 4;
    if (t >= 0 && t < LENGTH) begin
      if ({mixed_q, mixed_i} !== {down_output[t][27:16], down_output[t][11:0]}) begin
        if (errors < 20)
          $display("ERROR mixer sample %0d: %0d %0d, model %0d %0d", t, mixed_i, mixed_q,
                   $signed(down_output[t][15:0]), $signed(down_output[t][31:16]));
        errors++;
      end
      checked++;
    end
    if (t >= 0 && t < UP_LENGTH) begin
      if ({est_q, est_i} !== {up_output[t][27:16], up_output[t][11:0]}) begin
        if (errors < 20)
          $display("ERROR up mixer sample %0d: %0d %0d, model %0d %0d", t, est_i, est_q,
                   $signed(up_output[t][15:0]), $signed(up_output[t][31:16]));
        errors++;
      end
      checked++;
    end
    if (t == UP_LENGTH) begin
      $display("FIGURE checked %0d", checked);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d errors", errors);
      $finish;
    end
  end

endmodule
