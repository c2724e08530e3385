// AXI4-Lite master with protocol checks

module nbic_axil_master
  import nbic_tb_pkg::*;
(
  input  logic        clk,
  input  logic        port_reset_n,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  localparam int GIVE_UP = 400;

  // Timing of the last transfer, in clk_cfg cycles
  int answer_cycles = 0;
  int after_handshake = 0;

  // Cycles to keep BREADY or RREADY low once a response shows
  int response_stall = 0;

  // Set when rst_cfg_n ended the last transfer before its response
  bit aborted = 1'b0;

  // Protocol checks start once the reset has acted
  bit checking = 1'b0;

  // Transfers taken and not yet answered
  int writes_open = 0;
  int reads_open = 0;
  int transfers = 0;

  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp = 2'd0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [1:0]  last_rresp = 2'd0;
  logic [31:0] last_rdata = 32'd0;

  initial begin
    awaddr = 12'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = 12'd0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  // Idle channels carry random address, data and strobes, and a task presents its own values in the
  // same cycle as it raises valid, so a slave that samples any edge before the handshake sees garbage.
  // The generator has its own seed (+axil_seed=N), so a run repeats whatever the simulator's seed.
  logic [31:0] scramble_state = 32'h5EED_A11E;

  function automatic logic [31:0] scramble();
    scramble_state ^= scramble_state << 13;
    scramble_state ^= scramble_state >> 17;
    scramble_state ^= scramble_state << 5;
    return scramble_state;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("axil_seed=%d", seed) && seed != 0) scramble_state = seed;
  end

  // 3 ns after each rising edge, clear of the tasks on falling edges and of the slave on rising ones
  always @(posedge clk) begin
    #(3.0);
    if (!awvalid) awaddr = 12'(scramble());
    if (!wvalid) begin
      wdata = scramble();
      wstrb = 4'(scramble());
    end
    if (!arvalid) araddr = 12'(scramble());
  end

  // Our own channels: valid held and address, data and strobes steady until the handshake
  logic        held_awvalid = 1'b0;
  logic        held_wvalid = 1'b0;
  logic        held_arvalid = 1'b0;
  logic [11:0] held_awaddr;
  logic [31:0] held_wdata;
  logic [3:0]  held_wstrb;
  logic [11:0] held_araddr;

  always @(posedge clk) if (checking) begin
    if (port_reset_n) begin
      if (held_awvalid && (!awvalid || awaddr !== held_awaddr))
        fail("master withdrew AWVALID or changed AWADDR before AWREADY");
      if (held_wvalid && (!wvalid || wdata !== held_wdata || wstrb !== held_wstrb))
        fail("master withdrew WVALID or changed WDATA or WSTRB before WREADY");
      if (held_arvalid && (!arvalid || araddr !== held_araddr))
        fail("master withdrew ARVALID or changed ARADDR before ARREADY");
    end
    held_awvalid = awvalid && !awready;
    held_wvalid = wvalid && !wready;
    held_arvalid = arvalid && !arready;
    held_awaddr = awaddr;
    held_wdata = wdata;
    held_wstrb = wstrb;
    held_araddr = araddr;
  end

  // Protocol checks, on the values that each rising edge samples
  always @(posedge clk) if (checking) begin
    logic address_taken;
    logic data_taken;
    logic read_taken;
    if (!port_reset_n && (awready || wready || arready || bvalid || rvalid))
      fail("AXI4-Lite port active while rst_cfg_n is low");

    address_taken = awvalid && awready;
    data_taken = wvalid && wready;
    read_taken = arvalid && arready;
    if (bvalid && writes_open == 0)
      fail("BVALID without an open write");
    if (rvalid && reads_open == 0)
      fail("RVALID without an open read");
    if (bvalid && bresp != OKAY && bresp != SLVERR)
      fail($sformatf("BRESP %0d", bresp));
    if (rvalid && rresp != OKAY && rresp != SLVERR)
      fail($sformatf("RRESP %0d", rresp));
    if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
      fail("B response withdrawn or changed before BREADY");
    if (last_rvalid && !last_rready && (!rvalid || rresp != last_rresp || rdata != last_rdata))
      fail("R response withdrawn or changed before RREADY");

    // A response given at this edge frees the port for a transfer taken at the same edge
    if (bvalid && bready && writes_open > 0) begin
      writes_open--;
      transfers++;
    end
    if (rvalid && rready && reads_open > 0) begin
      reads_open--;
      transfers++;
    end
    if (address_taken != data_taken)
      fail($sformatf("AW and W taken apart (AWVALID %b AWREADY %b WVALID %b WREADY %b)", awvalid, awready, wvalid, wready));
    if ((address_taken || read_taken) && (writes_open + reads_open) != 0)
      fail("a transfer taken while another is still unanswered");
    if (address_taken && read_taken)
      fail("a write and a read taken in the same cycle");
    if (address_taken) writes_open++;
    if (read_taken) reads_open++;
    if (!port_reset_n) begin
      writes_open = 0;
      reads_open = 0;
    end

    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rresp = rresp;
    last_rdata = rdata;
  end

  // Every task starts and ends on a falling edge of clk

  task automatic wait_response(input bit write, inout int waited, output logic [1:0] response,
                               output logic [31:0] data);
    int stall;
    bit seen;
    stall = 0;
    seen = 1'b0;
    response = 2'bxx;
    data = 32'hxxxxxxxx;
    while (waited < GIVE_UP) begin
      if (!port_reset_n) begin
        aborted = 1'b1;
        return;
      end
      if (write ? bvalid : rvalid) begin
        if (!seen) begin
          seen = 1'b1;
          answer_cycles = waited;
        end
        if (stall >= response_stall) begin
          response = write ? bresp : rresp;
          data = rdata;
          if (write) bready = 1'b1;
          else rready = 1'b1;
          @(negedge clk);
          waited++;
          bready = 1'b0;
          rready = 1'b0;
          return;
        end
        stall++;
      end
      @(negedge clk);
      waited++;
    end
    fail($sformatf("no %s response within %0d clk_cfg cycles", write ? "write" : "read", GIVE_UP));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                       output logic [1:0] response);
    int waited;
    int taken;
    logic [31:0] unused;
    response = 2'bxx;
    aborted = 1'b0;
    awaddr = address;
    wdata = data;
    wstrb = strobes;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    while (!(awready && wready)) begin
      @(negedge clk);
      waited++;
      if (waited >= GIVE_UP) begin
        fail($sformatf("write to 0x%03h not taken within %0d clk_cfg cycles", address, GIVE_UP));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
    taken = waited;
    @(negedge clk);
    waited++;
    awvalid = 1'b0;
    wvalid = 1'b0;
    wait_response(1'b1, waited, response, unused);
    after_handshake = answer_cycles - taken;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    int taken;
    response = 2'bxx;
    aborted = 1'b0;
    data = 32'hxxxxxxxx;
    araddr = address;
    arvalid = 1'b1;
    waited = 0;
    while (!arready) begin
      @(negedge clk);
      waited++;
      if (waited >= GIVE_UP) begin
        fail($sformatf("read of 0x%03h not taken within %0d clk_cfg cycles", address, GIVE_UP));
        arvalid = 1'b0;
        return;
      end
    end
    taken = waited;
    @(negedge clk);
    waited++;
    arvalid = 1'b0;
    wait_response(1'b0, waited, response, data);
    after_handshake = answer_cycles - taken;
  endtask

  // A write and a read presented in the same cycle, the write data after data_lead cycles
  task automatic write_and_read(input logic [11:0] write_address, input logic [31:0] data,
                                input logic [11:0] read_address, output logic [1:0] write_response,
                                output logic [1:0] read_response, output logic [31:0] read_data,
                                input int data_lead = 0);
    bit write_taken;
    bit write_done;
    bit read_taken;
    int waited;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 32'hxxxxxxxx;
    awaddr = write_address;
    awvalid = 1'b1;
    if (data_lead == 0) begin
      wdata = data;
      wstrb = 4'hF;
      wvalid = 1'b1;
    end
    araddr = read_address;
    arvalid = 1'b1;
    write_taken = 1'b0;
    write_done = 1'b0;
    read_taken = 1'b0;
    for (waited = 0; waited < GIVE_UP; waited++) begin
      bit take_write;
      bit take_read;
      bit give_write;
      bit give_read;
      take_write = awvalid && awready && wvalid && wready;
      take_read = arvalid && arready;
      give_write = bvalid && bready;
      give_read = rvalid && rready;
      if (take_read && !(write_done || give_write))
        fail("read taken before the response of the write presented with it");
      if (give_write) begin
        write_done = 1'b1;
        write_response = bresp;
      end
      if (give_read) begin
        read_response = rresp;
        read_data = rdata;
      end
      @(negedge clk);
      if (give_read) begin
        rready = 1'b0;
        return;
      end
      if (waited + 1 == data_lead) begin
        wdata = data;
        wstrb = 4'hF;
        wvalid = 1'b1;
      end
      if (take_write) begin
        write_taken = 1'b1;
        awvalid = 1'b0;
        wvalid = 1'b0;
      end
      if (take_read) begin
        read_taken = 1'b1;
        arvalid = 1'b0;
      end
      bready = write_taken && !write_done;
      rready = read_taken;
    end
    fail("write and read presented together were not both answered");
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // A read, and a write presented in the cycle after the read is taken, which must wait for the read's response
  task automatic read_then_write(input logic [11:0] read_address, output logic [31:0] read_data,
                                 output logic [1:0] read_response, input logic [11:0] write_address,
                                 input logic [31:0] data, output logic [1:0] write_response);
    int waited;
    logic [31:0] unused;
    read_response = 2'bxx;
    write_response = 2'bxx;
    read_data = 32'hxxxxxxxx;
    araddr = read_address;
    arvalid = 1'b1;
    waited = 0;
    while (!arready && waited < GIVE_UP) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    arvalid = 1'b0;
    awaddr = write_address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    waited = 0;
    wait_response(1'b0, waited, read_response, read_data);
    while (!(awready && wready) && waited < GIVE_UP) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (waited >= GIVE_UP) begin
      fail("read with a waiting write not completed");
      return;
    end
    wait_response(1'b1, waited, write_response, unused);
  endtask

  // Write address alone for some cycles, then the data
  task automatic write_address_first(input logic [11:0] address, input logic [31:0] data, input int lead,
                                     output logic [1:0] response);
    awaddr = address;
    awvalid = 1'b1;
    repeat (lead) begin
      @(negedge clk);
      if (awready) fail("AWREADY without WVALID");
    end
    write(address, data, 4'hF, response);
  endtask

endmodule
