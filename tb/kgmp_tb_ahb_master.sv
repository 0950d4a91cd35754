// ===========================================================================
// kgmp_tb_ahb_master.sv : single-transfer AHB-Lite master
// ===========================================================================

`timescale 1ns/1ps

module kgmp_tb_ahb_master (
  input  logic        hclk,
  input  logic        rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  import kgmp_tb_pkg::*;

  localparam int OKAY    = 0;
  localparam int ERROR   = 1;
  localparam int ABORTED = 2;
  localparam int TIMEOUT = 3;

  localparam int TIMEOUT_CYCLES = 400;

  bit reset_seen = 0;
  bit reset_done = 0;
  int waits = 0;

  initial begin
    drive_idle();
    ahb_hwdata = '0;
  end

  function automatic void drive_idle();
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endfunction

  // -------------------------------------------------------------------------
  // One transfer
  // -------------------------------------------------------------------------

  // Signals change at falling edges. With 'immediate' the address phase is
  // driven at once, which must be at a falling edge, so that the next rising
  // edge samples it.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic [2:0] size, input bit immediate,
                        output logic [31:0] rdata, output int response);
    int cycles;
    bit error_first;
    rdata = '0;
    if (!immediate) begin
      @(negedge hclk);
    end

    // Address phase
    cycles = 0;
    while (ahb_hreadyout !== 1'b1 && rst_n) begin
      @(negedge hclk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        response = TIMEOUT;
        fail($sformatf("AHB slave not ready for a transfer to 0x%03h", address));
        return;
      end
    end
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(negedge hclk);
    drive_idle();
    ahb_hwdata = wdata;

    // Data phase
    waits = 0;
    cycles = 0;
    error_first = 1'b0;
    forever begin
      if (!rst_n) begin
        response = ABORTED;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1) begin
          if (!error_first) begin
            fail($sformatf("AHB ERROR to 0x%03h not preceded by a wait cycle", address));
          end
          response = ERROR;
        end else begin
          response = OKAY;
          rdata = ahb_hrdata;
          if (!write && $isunknown(rdata)) begin
            fail($sformatf("AHB read of 0x%03h returns unknown bits", address));
          end
        end
        return;
      end
      error_first = (ahb_hresp === 1'b1);
      waits++;
      @(negedge hclk);
      cycles++;
      if (cycles > TIMEOUT_CYCLES) begin
        response = TIMEOUT;
        fail($sformatf("AHB transfer to 0x%03h never ends", address));
        return;
      end
    end
  endtask

  // Wait states of an OKAY transfer at the nominal clocks
  function automatic void check_waits(bit write, logic [11:0] address);
    int least;
    int most;
    least = 0;
    most = 0;
    if (address >= 12'h400 && address < 12'h800) begin
      least = 6;
      most = 40;
    end else if (address >= 12'h200 && address < 12'h200 + 16 * CLIENTS) begin
      if (!write && address[3:2] == 2'd0) begin
        least = 6;
        most = 8;
      end else if (!write) begin
        least = 5;
        most = 7;
      end
    end else if (address == 12'h00C && !write) begin
      least = 5;
      most = 7;
    end else if (address >= 12'h100 && address < 12'h128) begin
      least = write ? 6 : 5;
      most = write ? 8 : 7;
    end
    if (waits < least || waits > most) begin
      fail($sformatf("AHB %s of 0x%03h took %0d wait states, expected %0d to %0d",
                     write ? "write" : "read", address, waits, least, most));
    end
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    int response;
    access(1'b1, address, wdata, 3'd2, 1'b0, rdata, response);
    if (response != OKAY) begin
      fail($sformatf("AHB write of 0x%08h to 0x%03h gives response %0d", wdata, address, response));
    end else begin
      check_waits(1'b1, address);
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] rdata);
    int response;
    access(1'b0, address, 32'h0, 3'd2, 1'b0, rdata, response);
    if (response != OKAY) begin
      fail($sformatf("AHB read of 0x%03h gives response %0d", address, response));
    end else begin
      check_waits(1'b0, address);
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string name);
    logic [31:0] rdata;
    read(address, rdata);
    if ((rdata & mask) !== (expected & mask)) begin
      fail($sformatf("%s at 0x%03h reads 0x%08h, expected 0x%08h", name, address, rdata & mask,
                     expected & mask));
    end
  endtask

  // -------------------------------------------------------------------------
  // Slave outputs in reset
  // -------------------------------------------------------------------------

  always @(posedge hclk) begin
    reset_seen <= !rst_n;
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (reset_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0)) begin
      fail("AHB slave not ready with OKAY and zero data while rst_ahb_n is asserted");
    end
    if (reset_done && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      fail("AHB slave response unknown after reset");
    end
  end

  // -------------------------------------------------------------------------
  // Slave outputs between transfers
  // -------------------------------------------------------------------------

  // A data phase follows every address phase taken while the bus is ready
  // and lasts until the slave is ready again. Outside one the slave must be
  // ready with OKAY, as for the IDLE transfers that the master drives.
  bit data_phase = 0;

  always @(posedge hclk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
    end else if (ahb_hreadyout === 1'b1) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  always @(negedge hclk) begin
    if (reset_done && rst_n && !data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("AHB slave gives ready %b and response %b outside a transfer", ahb_hreadyout, ahb_hresp));
    end
  end

endmodule
