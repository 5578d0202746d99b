// Sample store
module gpm_store (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [15:0]   write_enable,
  input  logic [6:0]    write_address,
  input  logic [2:0]    write_field,
  input  logic [159:0]  write_samples,

  input  logic          read_enable,
  input  logic [111:0]  read_address,

  input  logic          bist_active,
  input  logic          bist_wen,
  input  logic [6:0]    bist_waddr,
  input  logic [63:0]   bist_wdata,
  input  logic [63:0]   bist_wmask,
  input  logic          bist_ren,
  input  logic [6:0]    bist_raddr,

  output logic [1023:0] bank_rdata
);

  // banks
  gpm_store_bank u_bank0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[0]),
    .waddr       (write_address),
    .wsample     (write_samples[9:0]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[6:0]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[63:0])
  );

  gpm_store_bank u_bank1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[1]),
    .waddr       (write_address),
    .wsample     (write_samples[19:10]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[13:7]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[127:64])
  );

  gpm_store_bank u_bank2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[2]),
    .waddr       (write_address),
    .wsample     (write_samples[29:20]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[20:14]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[191:128])
  );

  gpm_store_bank u_bank3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[3]),
    .waddr       (write_address),
    .wsample     (write_samples[39:30]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[27:21]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[255:192])
  );

  gpm_store_bank u_bank4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[4]),
    .waddr       (write_address),
    .wsample     (write_samples[49:40]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[34:28]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[319:256])
  );

  gpm_store_bank u_bank5 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[5]),
    .waddr       (write_address),
    .wsample     (write_samples[59:50]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[41:35]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[383:320])
  );

  gpm_store_bank u_bank6 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[6]),
    .waddr       (write_address),
    .wsample     (write_samples[69:60]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[48:42]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[447:384])
  );

  gpm_store_bank u_bank7 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[7]),
    .waddr       (write_address),
    .wsample     (write_samples[79:70]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[55:49]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[511:448])
  );

  gpm_store_bank u_bank8 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[8]),
    .waddr       (write_address),
    .wsample     (write_samples[89:80]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[62:56]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[575:512])
  );

  gpm_store_bank u_bank9 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[9]),
    .waddr       (write_address),
    .wsample     (write_samples[99:90]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[69:63]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[639:576])
  );

  gpm_store_bank u_bank10 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[10]),
    .waddr       (write_address),
    .wsample     (write_samples[109:100]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[76:70]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[703:640])
  );

  gpm_store_bank u_bank11 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[11]),
    .waddr       (write_address),
    .wsample     (write_samples[119:110]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[83:77]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[767:704])
  );

  gpm_store_bank u_bank12 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[12]),
    .waddr       (write_address),
    .wsample     (write_samples[129:120]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[90:84]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[831:768])
  );

  gpm_store_bank u_bank13 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[13]),
    .waddr       (write_address),
    .wsample     (write_samples[139:130]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[97:91]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[895:832])
  );

  gpm_store_bank u_bank14 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[14]),
    .waddr       (write_address),
    .wsample     (write_samples[149:140]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[104:98]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[959:896])
  );

  gpm_store_bank u_bank15 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .wen         (write_enable[15]),
    .waddr       (write_address),
    .wsample     (write_samples[159:150]),
    .wfield      (write_field),
    .ren         (read_enable),
    .raddr       (read_address[111:105]),
    .bist_active (bist_active),
    .bist_wen    (bist_wen),
    .bist_waddr  (bist_waddr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask),
    .bist_ren    (bist_ren),
    .bist_raddr  (bist_raddr),
    .rdata       (bank_rdata[1023:960])
  );

endmodule
