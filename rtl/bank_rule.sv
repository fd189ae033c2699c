// Bank access rule of the compact derivative, as assertions. A bank read is
// never followed by an access of the same bank in the next cycle, and each
// bank output register loads exactly two cycles after its bank's read, so
// A_DOUT holds from the read until the load and the SDC's two-cycle paths
// from A_DOUT are safe. The history registers feed only the assertions.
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

  // Scan shift moves every register, so the rule holds in functional mode.
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert ((read_q & bank_enable) == '0)
        else $error("bank_rule: a bank accessed in the cycle after its read: %b", read_q & bank_enable);
      assert (bank_load == read_qq)
        else $error("bank_rule: bank loads %b two cycles after reads %b", bank_load, read_qq);
    end
  end

endmodule
