module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A change of d less than this long before the edge resolves to the old or the new value at random. The window
  // is far wider than a real flop's, so that the rare orders show up in a short run.
  localparam realtime WINDOW = 1.0;

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;
  logic [WIDTH-1:0] before_change;
  logic [WIDTH-1:0] last_value;
  realtime          changed_at = -1.0e6;

  always @(d) begin
    before_change = last_value;
    last_value = d;
    changed_at = $realtime;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_1 <= '0;
      stage_2 <= '0;
    end else begin
      if ($realtime - changed_at < WINDOW && !$isunknown(before_change) && $urandom_range(1) == 1) begin
        stage_1 <= before_change;
      end else begin
        stage_1 <= d;
      end
      stage_2 <= stage_1;
    end
  end

  assign q = stage_2;

endmodule
