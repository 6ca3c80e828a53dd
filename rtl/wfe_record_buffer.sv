module wfe_record_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_en,
  input  logic [8:0]   wr_window,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [8:0]   rd_window,
  output logic         rd_grant,
  output logic [255:0] rd_data
);

  // window w lives in pair w[0] at row w[8:1], its low 16 bytes in the even macro
  logic       write_pair0;
  logic       write_pair1;
  logic       read_pair0;
  logic       read_pair1;
  logic [7:0] addr_pair0;
  logic [7:0] addr_pair1;
  logic       read_pair0_last;
  logic       read_pair1_last;

  logic [127:0] ram0_out;
  logic [127:0] ram1_out;
  logic [127:0] ram2_out;
  logic [127:0] ram3_out;

  // a write and a read of one pair in the same cycle: the write goes ahead
  assign rd_grant = rd_en & ~(wr_en & (wr_window[0] == rd_window[0]));

  assign write_pair0 = wr_en & ~wr_window[0];
  assign write_pair1 = wr_en & wr_window[0];
  assign read_pair0 = rd_grant & ~rd_window[0];
  assign read_pair1 = rd_grant & rd_window[0];
  assign addr_pair0 = write_pair0 ? wr_window[8:1] : rd_window[8:1];
  assign addr_pair1 = write_pair1 ? wr_window[8:1] : rd_window[8:1];

  fakeram_256x128 ram0 (
    .clk(clk),
    .ce_in(write_pair0 | read_pair0),
    .we_in(write_pair0),
    .addr_in(addr_pair0),
    .wd_in(wr_data[127:0]),
    .rd_out(ram0_out)
  );

  fakeram_256x128 ram1 (
    .clk(clk),
    .ce_in(write_pair0 | read_pair0),
    .we_in(write_pair0),
    .addr_in(addr_pair0),
    .wd_in(wr_data[255:128]),
    .rd_out(ram1_out)
  );

  fakeram_256x128 ram2 (
    .clk(clk),
    .ce_in(write_pair1 | read_pair1),
    .we_in(write_pair1),
    .addr_in(addr_pair1),
    .wd_in(wr_data[127:0]),
    .rd_out(ram2_out)
  );

  fakeram_256x128 ram3 (
    .clk(clk),
    .ce_in(write_pair1 | read_pair1),
    .we_in(write_pair1),
    .addr_in(addr_pair1),
    .wd_in(wr_data[255:128]),
    .rd_out(ram3_out)
  );

  // read data of the pair read last, which the macros hold until their next read
  // The pair is kept in two registers of opposite sense, each selecting one half of the data.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair0_last <= 1'b1;
      read_pair1_last <= 1'b0;
    end else if (rd_grant) begin
      read_pair0_last <= ~rd_window[0];
      read_pair1_last <= rd_window[0];
    end
  end

  assign rd_data[127:0] = read_pair0_last ? ram0_out : ram2_out;
  assign rd_data[255:128] = read_pair1_last ? ram3_out : ram1_out;

endmodule
