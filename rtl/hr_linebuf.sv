module hr_linebuf
  import hr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [BANKS-1:0]       read_enable,
  input  logic [BANKS-1:0][7:0]  read_address,
  output logic [PAIRS-1:0][63:0] pair_q,

  input  logic [BANKS-1:0]       write_request,
  input  logic [BANKS-1:0][7:0]  write_address,
  input  logic [BANKS-1:0][63:0] write_data,
  output logic [BANKS-1:0]       write_taken
);

  logic [BANKS-1:0]       macro_enable;
  logic [BANKS-1:0][7:0]  macro_address;
  logic [BANKS-1:0][63:0] read_data;
  logic [BANKS-1:0][63:0] bank_q;

  // a read always wins, the write waits in its entry
  assign macro_enable = read_enable | write_request;
  assign write_taken = write_request & ~read_enable;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      macro_address[b] = read_enable[b] ? read_address[b] : write_address[b];
    end
  end

  // banks
  sram_256x64 u_bank_0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (write_taken[0]),
    .address    (macro_address[0]),
    .write_data (write_data[0]),
    .read_data  (read_data[0])
  );

  sram_256x64 u_bank_1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (write_taken[1]),
    .address    (macro_address[1]),
    .write_data (write_data[1]),
    .read_data  (read_data[1])
  );

  sram_256x64 u_bank_2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (write_taken[2]),
    .address    (macro_address[2]),
    .write_data (write_data[2]),
    .read_data  (read_data[2])
  );

  sram_256x64 u_bank_3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (write_taken[3]),
    .address    (macro_address[3]),
    .write_data (write_data[3]),
    .read_data  (read_data[3])
  );

  sram_256x64 u_bank_4 (
    .clk        (clk),
    .enable     (macro_enable[4]),
    .write      (write_taken[4]),
    .address    (macro_address[4]),
    .write_data (write_data[4]),
    .read_data  (read_data[4])
  );

  sram_256x64 u_bank_5 (
    .clk        (clk),
    .enable     (macro_enable[5]),
    .write      (write_taken[5]),
    .address    (macro_address[5]),
    .write_data (write_data[5]),
    .read_data  (read_data[5])
  );

  sram_256x64 u_bank_6 (
    .clk        (clk),
    .enable     (macro_enable[6]),
    .write      (write_taken[6]),
    .address    (macro_address[6]),
    .write_data (write_data[6]),
    .read_data  (read_data[6])
  );

  sram_256x64 u_bank_7 (
    .clk        (clk),
    .enable     (macro_enable[7]),
    .write      (write_taken[7]),
    .address    (macro_address[7]),
    .write_data (write_data[7]),
    .read_data  (read_data[7])
  );

  sram_256x64 u_bank_8 (
    .clk        (clk),
    .enable     (macro_enable[8]),
    .write      (write_taken[8]),
    .address    (macro_address[8]),
    .write_data (write_data[8]),
    .read_data  (read_data[8])
  );

  sram_256x64 u_bank_9 (
    .clk        (clk),
    .enable     (macro_enable[9]),
    .write      (write_taken[9]),
    .address    (macro_address[9]),
    .write_data (write_data[9]),
    .read_data  (read_data[9])
  );

  // bank output registers
  // keep these at the macro pins with no logic in front, because the macro's
  // clock-to-output is over 5 ns at the slow corner
  always_ff @(posedge clk) begin
    bank_q <= read_data;
  end

  // pair merge
  // Banks p and p + 5 share a pin channel. Four consecutive words of a line lie in four consecutive banks, so the
  // two are never read in one cycle and one merged word per pair goes to the lane selection. The select is
  // registered in both polarities and in one copy per byte, so that no select net reaches more than eight gates.
  logic [PAIRS-1:0]      low_read;
  logic [PAIRS-1:0][7:0] low_taken;
  logic [PAIRS-1:0][7:0] high_taken;

  always_ff @(posedge clk) begin
    low_read <= read_enable[PAIRS-1:0];
    for (int pair = 0; pair < PAIRS; pair++) begin
      low_taken[pair] <= {8{low_read[pair]}};
      high_taken[pair] <= {8{~low_read[pair]}};
    end
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        pair_q[pair][bit_index] = (low_taken[pair][bit_index / 8] & bank_q[pair][bit_index])
                                | (high_taken[pair][bit_index / 8] & bank_q[pair + PAIRS][bit_index]);
      end
    end
  end

endmodule
