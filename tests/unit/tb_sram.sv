// ----------------------------------------------------------------------------
// tb_sram.sv    SRAM wrapper and macro model unit test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sram;

  localparam realtime PERIOD = 10.0;

  logic clk;
  int   errors;
  int   finished;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  initial begin
    errors   = 0;
    finished = 0;
  end

  // Bank and attribute macro widths
  for (genvar w = 0; w < 2; w++) begin : g_width
    localparam int WIDTH = (w == 0) ? 128 : 64;

    logic             chip_enable;
    logic             write_enable;
    logic [7:0]       address;
    logic [WIDTH-1:0] write_data;
    logic [WIDTH-1:0] read_data;
    logic [WIDTH-1:0] contents [256];

    if (w == 0) begin : g_bank
      lir_sram_256x128 dut (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
      );
    end else begin : g_attribute
      lir_sram_256x64 dut (
        .clk          (clk),
        .chip_enable  (chip_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (read_data)
      );
    end

    function automatic logic [WIDTH-1:0] random_word();
      logic [WIDTH-1:0] value;
      for (int part = 0; part < WIDTH / 32; part++) begin
        value[part*32 +: 32] = $urandom;
      end
      return value;
    endfunction

    // One access, inputs set between edges
    task automatic access(input logic enable, input logic write, input logic [7:0] row,
                          input logic [WIDTH-1:0] data);
      @(negedge clk);
      chip_enable  = enable;
      write_enable = write;
      address      = row;
      write_data   = data;
      @(negedge clk);
    endtask

    task automatic fail(input string what);
      errors++;
      $display("ERROR width %0d at %0t: %s", WIDTH, $time, what);
    endtask

    initial begin
      logic [WIDTH-1:0] value;
      int               row;

      // Fill every row, then read it back
      for (int r = 0; r < 256; r++) begin
        contents[r] = random_word();
        access(1'b1, 1'b1, 8'(r), contents[r]);
      end
      for (int r = 0; r < 256; r++) begin
        access(1'b1, 1'b0, 8'(r), random_word());
        if (read_data !== contents[r]) begin
          fail($sformatf("row %0d reads %h, expected %h", r, read_data, contents[r]));
        end
      end

      // A write replaces the row and returns the old contents
      for (int n = 0; n < 64; n++) begin
        row   = $urandom % 256;
        value = random_word();
        access(1'b1, 1'b1, 8'(row), value);
        if (read_data !== contents[row]) begin
          fail($sformatf("write to row %0d returns %h, expected old %h", row, read_data,
                         contents[row]));
        end
        contents[row] = value;
        access(1'b1, 1'b0, 8'(row), '0);
        if (read_data !== value) begin
          fail($sformatf("row %0d reads %h after a write of %h", row, read_data, value));
        end
      end

      // Without chip enable nothing is written and the output is not held
      for (int n = 0; n < 32; n++) begin
        row = $urandom % 256;
        access(1'b1, 1'b0, 8'(row), '0);
        access(1'b0, 1'b1, 8'(row), ~contents[row]);
        if (read_data === contents[row]) begin
          fail($sformatf("row %0d still on the output after a disabled edge", row));
        end
        access(1'b1, 1'b0, 8'(row), '0);
        if (read_data !== contents[row]) begin
          fail($sformatf("row %0d changed by a disabled write", row));
        end
      end

      finished++;
    end
  end

  initial begin
    wait (finished == 2);
    if (errors != 0) begin
      $fatal(1, "tb_sram FAIL, %0d errors", errors);
    end
    $display("tb_sram PASS");
    $finish;
  end

endmodule
