module dmc_sram #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  input  logic [31:0]             write_mask,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

  // port A writes, port B only reads; BIST pins idle, read-write margin pins at their default. The block names
  // are part of each macro's instance path (u_descriptor_sram_low.g_words512.u_macro), which the floorplan reads.
  if (ADDRESS_BITS == 9) begin : g_words512
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .A_DOUT      (),
      /* verilator lint_on PINCONNECTEMPTY */
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (9'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (read_address),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        (32'd0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (9'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end else begin : g_words256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (write_enable),
      .A_WEN       (write_enable),
      .A_REN       (1'b0),
      .A_ADDR      (write_address),
      .A_DIN       (write_data),
      .A_DLY       (1'b1),
      /* verilator lint_off PINCONNECTEMPTY */
      .A_DOUT      (),
      /* verilator lint_on PINCONNECTEMPTY */
      .A_BM        (write_mask),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk),
      .B_MEN       (read_enable),
      .B_WEN       (1'b0),
      .B_REN       (read_enable),
      .B_ADDR      (read_address),
      .B_DIN       (32'd0),
      .B_DLY       (1'b1),
      .B_DOUT      (read_data),
      .B_BM        (32'd0),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end

  // the macro has no read-write conflict handling, so a word is never read on the edge that writes it
  no_read_of_written_word: assert property (@(posedge clk)
    !(write_enable === 1'b1 && read_enable === 1'b1 && write_address === read_address));

endmodule
