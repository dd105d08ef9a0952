// Reorder buffer: sixteen banks, bank y[3:0] holding word {slot, y[10:5]}, half y[4].
module reorder_buffer (
  input  logic              clk,

  // WRITE
  input  logic [15:0]       write_enable,
  input  logic [15:0][6:0]  write_address,
  input  logic [15:0]       write_half,
  input  logic [15:0][31:0] write_data,

  // READ
  input  logic              read_enable,
  input  logic [15:0][6:0]  read_address,
  output logic [15:0][63:0] read_data
);

  // BANKS
  reorder_ram u_bank0 (
    .clk           (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_half    (write_half[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  reorder_ram u_bank1 (
    .clk           (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_half    (write_half[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  reorder_ram u_bank2 (
    .clk           (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_half    (write_half[2]),
    .write_data    (write_data[2]),
    .read_enable   (read_enable),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  reorder_ram u_bank3 (
    .clk           (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_half    (write_half[3]),
    .write_data    (write_data[3]),
    .read_enable   (read_enable),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  reorder_ram u_bank4 (
    .clk           (clk),
    .write_enable  (write_enable[4]),
    .write_address (write_address[4]),
    .write_half    (write_half[4]),
    .write_data    (write_data[4]),
    .read_enable   (read_enable),
    .read_address  (read_address[4]),
    .read_data     (read_data[4])
  );

  reorder_ram u_bank5 (
    .clk           (clk),
    .write_enable  (write_enable[5]),
    .write_address (write_address[5]),
    .write_half    (write_half[5]),
    .write_data    (write_data[5]),
    .read_enable   (read_enable),
    .read_address  (read_address[5]),
    .read_data     (read_data[5])
  );

  reorder_ram u_bank6 (
    .clk           (clk),
    .write_enable  (write_enable[6]),
    .write_address (write_address[6]),
    .write_half    (write_half[6]),
    .write_data    (write_data[6]),
    .read_enable   (read_enable),
    .read_address  (read_address[6]),
    .read_data     (read_data[6])
  );

  reorder_ram u_bank7 (
    .clk           (clk),
    .write_enable  (write_enable[7]),
    .write_address (write_address[7]),
    .write_half    (write_half[7]),
    .write_data    (write_data[7]),
    .read_enable   (read_enable),
    .read_address  (read_address[7]),
    .read_data     (read_data[7])
  );

  reorder_ram u_bank8 (
    .clk           (clk),
    .write_enable  (write_enable[8]),
    .write_address (write_address[8]),
    .write_half    (write_half[8]),
    .write_data    (write_data[8]),
    .read_enable   (read_enable),
    .read_address  (read_address[8]),
    .read_data     (read_data[8])
  );

  reorder_ram u_bank9 (
    .clk           (clk),
    .write_enable  (write_enable[9]),
    .write_address (write_address[9]),
    .write_half    (write_half[9]),
    .write_data    (write_data[9]),
    .read_enable   (read_enable),
    .read_address  (read_address[9]),
    .read_data     (read_data[9])
  );

  reorder_ram u_bank10 (
    .clk           (clk),
    .write_enable  (write_enable[10]),
    .write_address (write_address[10]),
    .write_half    (write_half[10]),
    .write_data    (write_data[10]),
    .read_enable   (read_enable),
    .read_address  (read_address[10]),
    .read_data     (read_data[10])
  );

  reorder_ram u_bank11 (
    .clk           (clk),
    .write_enable  (write_enable[11]),
    .write_address (write_address[11]),
    .write_half    (write_half[11]),
    .write_data    (write_data[11]),
    .read_enable   (read_enable),
    .read_address  (read_address[11]),
    .read_data     (read_data[11])
  );

  reorder_ram u_bank12 (
    .clk           (clk),
    .write_enable  (write_enable[12]),
    .write_address (write_address[12]),
    .write_half    (write_half[12]),
    .write_data    (write_data[12]),
    .read_enable   (read_enable),
    .read_address  (read_address[12]),
    .read_data     (read_data[12])
  );

  reorder_ram u_bank13 (
    .clk           (clk),
    .write_enable  (write_enable[13]),
    .write_address (write_address[13]),
    .write_half    (write_half[13]),
    .write_data    (write_data[13]),
    .read_enable   (read_enable),
    .read_address  (read_address[13]),
    .read_data     (read_data[13])
  );

  reorder_ram u_bank14 (
    .clk           (clk),
    .write_enable  (write_enable[14]),
    .write_address (write_address[14]),
    .write_half    (write_half[14]),
    .write_data    (write_data[14]),
    .read_enable   (read_enable),
    .read_address  (read_address[14]),
    .read_data     (read_data[14])
  );

  reorder_ram u_bank15 (
    .clk           (clk),
    .write_enable  (write_enable[15]),
    .write_address (write_address[15]),
    .write_half    (write_half[15]),
    .write_data    (write_data[15]),
    .read_enable   (read_enable),
    .read_address  (read_address[15]),
    .read_data     (read_data[15])
  );

endmodule
