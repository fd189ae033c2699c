// Node of the register ring.
module ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out,
  output logic       ring_out_frame,
  output logic       write,
  output logic       write_armed,       // write's register term, for clock gate enables
  output logic [7:0] address,
  output logic [7:0] write_data,
  input  logic [7:0] read_data
);

  localparam logic [1:0] COMMAND_WRITE = 2'b00;
  localparam logic [1:0] COMMAND_READ  = 2'b01;

  localparam logic [1:0] AT_HEADER  = 2'd0;
  localparam logic [1:0] AT_ADDRESS = 2'd1;
  localparam logic [1:0] AT_DATA    = 2'd2;
  localparam logic [1:0] AT_EXTRA   = 2'd3;

  logic [7:0] ring_out_q;
  logic       ring_out_frame_q;
  logic [1:0] position_q;        // byte of the frame now at ring_in
  logic       perform_q;         // this node performs the packet
  logic       read_q;
  logic [7:0] address_q;
  logic [7:0] write_data_q;
  logic       write_pending_q;   // data byte of a write seen last cycle
  logic       consumed;
  logic [1:0] command;
  logic [4:0] hop;
  logic       command_known;
  logic       addressed;
  logic [7:0] out_byte;

  // HEADER FIELDS
  assign consumed      = ring_in[7];
  assign command       = ring_in[6:5];
  assign hop           = ring_in[4:0];
  assign command_known = (command == COMMAND_WRITE) || (command == COMMAND_READ);
  assign addressed     = command_known && !consumed && (hop == 5'd0);

  // FORWARDED BYTE
  always_comb begin
    out_byte = ring_in;
    if (ring_in_frame && (position_q == AT_HEADER) && command_known && !consumed) begin
      if (hop == 5'd0) begin
        out_byte[7] = 1'b1;
      end else begin
        out_byte[4:0] = hop - 5'd1;
      end
    end
    if (ring_in_frame && (position_q == AT_DATA) && perform_q && read_q) begin
      out_byte = read_data;
    end
  end

  // PACKET TRACKING
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_q       <= '0;
      ring_out_frame_q <= 1'b0;
      position_q       <= AT_HEADER;
      perform_q        <= 1'b0;
      read_q           <= 1'b0;
      address_q        <= '0;
      write_data_q     <= '0;
      write_pending_q  <= 1'b0;
    end else begin
      ring_out_q       <= out_byte;
      ring_out_frame_q <= ring_in_frame;
      write_pending_q  <= ring_in_frame && (position_q == AT_DATA) && perform_q && !read_q;
      if (!ring_in_frame) begin
        position_q <= AT_HEADER;
        perform_q  <= 1'b0;
      end else begin
        case (position_q)
          AT_HEADER: begin
            position_q <= AT_ADDRESS;
            perform_q  <= addressed;
            read_q     <= (command == COMMAND_READ);
          end
          AT_ADDRESS: begin
            position_q <= AT_DATA;
            address_q  <= ring_in;
          end
          AT_DATA: begin
            position_q   <= AT_EXTRA;
            write_data_q <= ring_in;
          end
          default: begin
            perform_q <= 1'b0;
          end
        endcase
      end
    end
  end

  // A write lands only if the frame ends right after the data byte.
  assign write          = write_pending_q && !ring_in_frame;
  assign write_armed    = write_pending_q;
  assign address        = address_q;
  assign write_data     = write_data_q;
  assign ring_out       = ring_out_q;
  assign ring_out_frame = ring_out_frame_q;

endmodule
