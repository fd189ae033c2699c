// Bank access rule of the compact derivative's two-cycle reads.
module bank_rule
  import fmtrig_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [BANKS-1:0]    bank_enable,   // pin register: access at the next edge
  input  logic [CHANNELS-1:0] bank_write,    // pin register: write at the next edge
  input  logic [BANKS-1:0]    bank_load      // output register loads at the next edge
);

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] read_q;    // read in the cycle before
  logic [BANKS-1:0] read_qq;   // read two cycles before

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    assign bank_read[b] = bank_enable[b] && !bank_write[b / CHANNEL_BANKS];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q  <= '0;
      read_qq <= '0;
    end else begin
      read_q  <= bank_read;
      read_qq <= read_q;
    end
  end

  // RULE
  // A_DOUT must hold from a bank's read until its output register loads two
  // cycles later, which the SDC's multicycle paths assume. The history
  // registers feed only these assertions. Scan shift moves every register,
  // so the rule is checked in functional mode only.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert ((read_q & bank_enable) == '0)
        else $error("bank_rule: a bank accessed in the cycle after its read: %b", read_q & bank_enable);
      assert (bank_load == read_qq)
        else $error("bank_rule: bank loads %b two cycles after reads %b", bank_load, read_qq);
    end
  end

endmodule
