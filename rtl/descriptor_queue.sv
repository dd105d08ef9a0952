// Descriptor queue: four pushed descriptors with q0 computed on the way in.
module descriptor_queue (
  input  logic        clk,
  input  logic        rst_n,

  // PUSH
  input  logic        push,
  input  logic [16:0] desc_g,
  input  logic [31:0] desc_q,
  input  logic [4:0]  desc_c,
  input  logic [2:0]  desc_log2m,

  // HEAD
  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_g,
  output logic [11:0] head_q0,
  output logic [31:0] head_q,

  // STATUS
  input  logic        overflow_clear,
  output logic [2:0]  count,
  output logic        overflow
);

  logic [1:0]        push_stage;       // push in flight, one bit per stage
  logic [18:0]       low_product;      // c[1:0] g
  logic [19:0]       high_product;     // c[4:2] g
  logic [21:0]       product;          // c g
  logic [11:0]       q0;
  logic              landing;
  logic              accept;

  logic [3:0][11:0]  entry_g;
  logic [3:0][11:0]  entry_q0;
  logic [3:0][31:0]  entry_q;
  logic [1:0]        head;
  logic [1:0]        tail;

  // Q0 = FLOOR(C G / M) MOD 4,096
  // The register port serves one access per handshake, many core cycles
  // apart, so the descriptor registers hold still while a push is in here.
  always_ff @(posedge clk) begin
    if (!rst_n)
      push_stage <= '0;
    else
      push_stage <= {push_stage[0], push};
  end

  always_ff @(posedge clk) begin
    low_product  <= 19'(desc_c[1:0]) * 19'(desc_g);
    high_product <= 20'(desc_c[4:2]) * 20'(desc_g);
    product      <= 22'(low_product) + {high_product, 2'b00};
  end

  assign q0      = 12'(product >> desc_log2m);
  assign landing = push_stage[1];
  assign accept  = landing & ((count != 3'd4) | pop);

  // QUEUE
  always_ff @(posedge clk) begin
    if (accept) begin
      entry_g[tail]  <= desc_g[11:0];
      entry_q0[tail] <= q0;
      entry_q[tail]  <= desc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (pop)
        head <= head + 2'd1;
      if (accept)
        tail <= tail + 2'd1;
      count <= count + 3'(accept) - 3'(pop);
    end
  end

  assign head_valid = count != 3'd0;
  assign head_g     = entry_g[head];
  assign head_q0    = entry_q0[head];
  assign head_q     = entry_q[head];

  // OVERFLOW
  always_ff @(posedge clk) begin
    if (!rst_n)
      overflow <= 1'b0;
    else if (landing && !accept)
      overflow <= 1'b1;
    else if (overflow_clear)
      overflow <= 1'b0;
  end

endmodule
