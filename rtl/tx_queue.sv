// Transmit input queue of eight flits between the link scheduler and the retry logic.
module tx_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         push,
  input  logic         push_start,
  input  logic [127:0] push_data,
  output logic         ready,
  output logic         head_valid,
  output logic         head_start,
  output logic [127:0] head_data,
  input  logic         pop
);

  logic [128:0] entry [8];
  logic [2:0]   write_pointer;
  logic [7:0]   read_select;   // one-hot read pointer
  logic [3:0]   count;
  logic [3:0]   count_next;
  logic         write;

  // A push into a full queue is dropped rather than overwrite the head.
  assign write      = push & ~count[3];
  assign count_next = count + {3'd0, write} - {3'd0, pop};

  assign head_valid = count != 4'd0;

  // HEAD
  // A one-hot select keeps the decode out of the send decision.
  always_comb begin
    {head_start, head_data} = '0;
    for (int i = 0; i < 8; i++)
      {head_start, head_data} = {head_start, head_data} | (entry[i] & {129{read_select[i]}});
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (write)
      entry[write_pointer] <= {push_start, push_data};
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_select   <= 8'd1;
      count         <= 4'd0;
      ready         <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write};
      count         <= count_next;
      ready         <= count_next <= 4'd4;   // at least four free
      if (pop)
        read_select <= {read_select[6:0], read_select[7]};
    end
  end

endmodule
