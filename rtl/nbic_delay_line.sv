// Delay line of four 256-word two-port banks. Sample t is written at address t mod 1024 and read back D
// cycles later, with its valid bit and the trackers' phase tags; nothing unwritten since the restart is read.

module nbic_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        restart,
  input  logic        running,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  input  logic [6:0]  phase_tags,
  input  logic [9:0]  delay_length,
  output logic        delayed_valid,
  output logic [11:0] delayed_i,
  output logic [11:0] delayed_q,
  output logic [6:0]  delayed_tags,
  output logic        filled
);

  logic [9:0]       write_count;
  logic             write_filled;
  logic [9:0]       read_count;
  logic             read_due;
  logic [3:0]       write_bank;
  logic [7:0]       write_address;
  logic [31:0]      write_word;
  logic [3:0]       read_bank;
  logic [7:0]       read_address;
  logic [1:0]       read_select;
  logic [1:0][1:0]  select_delay;
  logic [1:0]       read_pending;
  logic [3:0][31:0] read_data;
  logic [3:0][31:0] captured;
  logic [31:0]      delayed_word;

  // Pointers
  assign read_count = write_count - delay_length;
  assign read_due   = running && (write_filled || write_count == delay_length);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count  <= '0;
      write_filled <= 1'b0;
    end else if (restart) begin
      write_count  <= '0;
      write_filled <= 1'b0;
    end else if (running) begin
      write_count  <= write_count + 10'd1;
      write_filled <= write_filled | read_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank    <= '0;
      write_address <= '0;
      write_word    <= '0;
      read_bank     <= '0;
      read_address  <= '0;
      read_select   <= '0;
    end else begin
      write_bank    <= running ? 4'(1 << write_count[9:8]) : '0;
      write_address <= write_count[7:0];
      write_word    <= {phase_tags, sample_valid, sample_q, sample_i};
      read_bank     <= read_due ? 4'(1 << read_count[9:8]) : '0;
      read_address  <= read_count[7:0];
      read_select   <= read_count[9:8];
    end
  end

  // Collision checks rest from scan mode until the next reset. The macros are off in scan mode, and the pointers
  // hold shifted data until the reset.
  logic scanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      scanned <= 1'b0;
    else if (scan_mode)
      scanned <= 1'b1;
  end

  // Banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    nbic_sram_2p_256x32 u_bank (
      .clk           (clk),
      .scan_mode     (scan_mode),
      .write_enable  (write_bank[bank]),
      .write_address (write_address),
      .write_data    (write_word),
      .read_enable   (read_bank[bank]),
      .read_address  (read_address),
      .read_data     (read_data[bank])
    );

    always_ff @(posedge clk) begin
      if (!scan_mode && !scanned)
        assert (!(write_bank[bank] && read_bank[bank] && write_address == read_address))
          else $error("delay line bank %0d: read and write meet on address %0d", bank, write_address);
    end
  end

  // Capture beside the macros, then the bank select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured       <= '0;
      select_delay   <= '0;
      read_pending   <= '0;
    end else begin
      captured       <= read_data;
      select_delay   <= {select_delay[0], read_select};
      read_pending   <= restart ? 2'b00 : {read_pending[0], |read_bank};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_word <= '0;
      filled       <= 1'b0;
    end else begin
      delayed_word <= captured[select_delay[1]];
      filled       <= read_pending[1] & ~restart;
    end
  end

  assign delayed_valid = filled & delayed_word[24];
  assign delayed_i     = delayed_word[11:0];
  assign delayed_q     = delayed_word[23:12];
  assign delayed_tags  = delayed_word[31:25];

endmodule
