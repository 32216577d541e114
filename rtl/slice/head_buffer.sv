// Packet ring of 64 beats in front of the merge. Beats are written in
// arrival order into eight 64x64 macros, one per 64-bit lane, with a two-bit
// end code per beat in flops beside them. The read side is the macro output,
// which holds between reads, followed by a read register that the merge
// drains. A beat is freed when the merge takes it, so the two read stages
// count against the 64 credits.
module head_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wr_valid,
  input  logic [511:0] wr_data,
  input  logic         wr_eop,
  input  logic [5:0]   wr_empty,
  input  logic         wr_error,
  output logic         ring_freed,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [511:0] rd_data,
  output logic         rd_eop,
  output logic [5:0]   rd_empty,
  output logic         rd_error
);

  localparam int LANES = 8;

  // A last beat that is not full carries its empty count and error flag in
  // its own last byte, which lies past the packet, so only full last beats
  // need the error in the code.
  localparam logic [1:0] NOT_END        = 2'd0;
  localparam logic [1:0] END_IN_BYTE    = 2'd1;
  localparam logic [1:0] END_FULL       = 2'd2;
  localparam logic [1:0] END_FULL_ERROR = 2'd3;

  // Pointers carry a wrap bit so that 64 unread beats differ from none
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       unread;
  logic       macro_valid;
  logic       load_read_register;
  logic       issue_read;

  logic [511:0] ring_data;
  logic [1:0]   end_code;
  logic [1:0]   end_codes [64];
  logic [1:0]   macro_end_code;
  logic [511:0] macro_data;

  assign unread = write_pointer != read_pointer;
  assign load_read_register = macro_valid && (!rd_valid || rd_ready);
  assign issue_read = unread && (!macro_valid || load_read_register);

  // End code
  always_comb begin
    ring_data = wr_data;
    end_code  = NOT_END;
    if (wr_eop && wr_empty != 6'd0) begin
      end_code = END_IN_BYTE;
      ring_data[511:504] = {1'b0, wr_error, wr_empty};
    end else if (wr_eop) begin
      end_code = wr_error ? END_FULL_ERROR : END_FULL;
    end
  end

  // Ring macros
  for (genvar k = 0; k < LANES; k++) begin : gen_lane
    sram_64x64 u_sram (
      .clk     (clk),
      .wr_en   (wr_valid),
      .wr_addr (write_pointer[5:0]),
      .wr_data (ring_data[64*k +: 64]),
      .rd_en   (issue_read),
      .rd_addr (read_pointer[5:0]),
      .rd_data (macro_data[64*k +: 64])
    );
  end

  // Pointers and stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      macro_valid <= 1'b0;
      rd_valid <= 1'b0;
      ring_freed <= 1'b0;
    end else begin
      if (wr_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (issue_read) begin
        read_pointer <= read_pointer + 7'd1;
      end
      macro_valid <= issue_read || (macro_valid && !load_read_register);
      rd_valid <= load_read_register || (rd_valid && !rd_ready);
      ring_freed <= rd_valid && rd_ready;
    end
  end

  // End codes beside the ring
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      end_codes[write_pointer[5:0]] <= end_code;
    end
  end

  // The end code follows the macro output register
  always_ff @(posedge clk) begin
    if (issue_read) begin
      macro_end_code <= end_codes[read_pointer[5:0]];
    end
  end

  // Read register, loaded from the macro outputs with the end decoded
  always_ff @(posedge clk) begin
    if (load_read_register) begin
      rd_data  <= macro_data;
      rd_eop   <= macro_end_code != NOT_END;
      rd_empty <= (macro_end_code == END_IN_BYTE) ? macro_data[509:504] : 6'd0;
      rd_error <= (macro_end_code == END_FULL_ERROR) || (macro_end_code == END_IN_BYTE && macro_data[510]);
    end
  end

endmodule
