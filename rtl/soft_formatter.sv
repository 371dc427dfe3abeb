// Soft-value output

module soft_formatter (
  input  logic       clk,
  input  logic       clk_soft,
  input  logic       rst_clk_n,
  input  logic       dp_rst,
  input  logic       phase_odd,
  input  logic       soft_valid,
  input  logic [7:0] soft_data,
  input  logic [4:0] soft_k,
  output logic [7:0] out_data,
  output logic       out_valid,
  output logic       out_sos
);

  logic [1:0]  symbol;
  logic        write_valid;
  logic [7:0]  buffer_addr;
  logic [8:0]  write_word;
  logic        read_valid;
  logic        read_done;
  logic [31:0] read_dout;
  logic [8:0]  read_word;
  logic        ready;
  logic        show;
  logic        open;
  logic [7:0]  stage_data;
  logic        stage_valid;
  logic        stage_sos;

  // Address OUTBUF by symbol and subchannel
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      symbol <= 2'd0;
    end else if (dp_rst) begin
      symbol <= 2'd0;
    end else if (soft_valid && soft_k == 5'd31) begin
      symbol <= symbol + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (soft_valid) begin
      buffer_addr <= {1'b0, symbol, soft_k};
      write_word  <= {(soft_k == 5'd0), soft_data};
    end
  end

  // Write on port A, read the same word back on port B a clock later
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
      read_done   <= 1'b0;
    end else if (dp_rst) begin
      write_valid <= 1'b0;
      read_valid  <= 1'b0;
      read_done   <= 1'b0;
    end else begin
      write_valid <= soft_valid;
      read_valid  <= write_valid;
      read_done   <= read_valid;
    end
  end

  sram_2p_256x32 u_outbuf (
    .clk     (clk),
    .a_en    (write_valid),
    .a_write (1'b1),
    .a_addr  (buffer_addr),
    .a_din   ({23'd0, write_word}),
    .a_mask  (32'hffff_ffff),
    .a_dout  (),
    .b_en    (read_valid),
    .b_write (1'b0),
    .b_addr  (buffer_addr),
    .b_din   (32'd0),
    .b_mask  (32'hffff_ffff),
    .b_dout  (read_dout)
  );

  // Register the macro output
  always_ff @(posedge clk) begin
    read_word <= read_dout[8:0];
  end

  // Hold the value until a clock on which phase is even
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      ready <= 1'b0;
    end else if (dp_rst) begin
      ready <= 1'b0;
    end else if (read_done) begin
      ready <= 1'b1;
    end else if (!phase_odd) begin
      ready <= 1'b0;
    end
  end

  // Stage on even phases, so the stage changes as clk_div2 rises
  // Nothing is sent before the first value of symbol 0 after a start.
  assign show = ready && (open || read_word[8]);

  // Clear on dp_rst in even phases only. A clear on the edge at which the
  // output registers load would reach them in RTL simulation, but in silicon
  // they take the stage from before that edge and send one more value.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      open        <= 1'b0;
      stage_valid <= 1'b0;
      stage_sos   <= 1'b0;
      stage_data  <= 8'd0;
    end else if (!phase_odd) begin
      if (dp_rst) begin
        open        <= 1'b0;
        stage_valid <= 1'b0;
        stage_sos   <= 1'b0;
        stage_data  <= 8'd0;
      end else begin
        open        <= open || show;
        stage_valid <= show;
        stage_sos   <= show && read_word[8];
        stage_data  <= show ? read_word[7:0] : 8'd0;
      end
    end
  end

  // Present on the falling edge of clk_div2, half an out_clk period from its rise
  always_ff @(posedge clk_soft or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      out_valid <= 1'b0;
      out_sos   <= 1'b0;
      out_data  <= 8'd0;
    end else begin
      out_valid <= stage_valid;
      out_sos   <= stage_sos;
      out_data  <= stage_data;
    end
  end

endmodule
