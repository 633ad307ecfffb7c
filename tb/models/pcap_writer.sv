`timescale 1ns / 1ps
// Records Ethernet frames with their simulation time into a pcap file named by a plusarg
module pcap_writer #(
  parameter string PLUSARG = "pcap"
) ();

  localparam logic [31:0] MAGIC_NANOSECONDS = 32'hA1B2_3C4D;
  localparam logic [31:0] LINKTYPE_ETHERNET = 32'd1;
  localparam logic [31:0] SNAPLEN = 32'd65535;

  int    file = 0;
  int    frames = 0;
  string path;

  // pcap fields are little-endian here, as the magic tells the reader
  function automatic void put_byte(input logic [7:0] value);
    $fwrite(file, "%c", value);
  endfunction

  function automatic void put16(input logic [15:0] value);
    put_byte(value[7:0]);
    put_byte(value[15:8]);
  endfunction

  function automatic void put32(input logic [31:0] value);
    put16(value[15:0]);
    put16(value[31:16]);
  endfunction

  // A new file with its header, closing the one before
  function automatic void start(input string file_path);
    if (file != 0) $fclose(file);
    path = file_path;
    file = $fopen(path, "wb");
    if (file == 0) $fatal(1, "pcap_writer: cannot open %s", path);
    put32(MAGIC_NANOSECONDS);
    put16(16'd2);
    put16(16'd4);
    put32(32'd0);
    put32(32'd0);
    put32(SNAPLEN);
    put32(LINKTYPE_ETHERNET);
    $fflush(file);
    frames = 0;
  endfunction

  initial begin
    string argument;
    if ($value$plusargs({PLUSARG, "=%s"}, argument)) start(argument);
  end

  function automatic bit enabled();
    return file != 0;
  endfunction

  // The first length bytes of data, destination address to FCS, stamped with the current time
  function automatic void write_frame(input logic [7:0] data [], input int length);
    longint unsigned now;
    int stored;
    if (file == 0) return;
    now = longint'($realtime);
    stored = length < data.size() ? length : data.size();
    put32(32'(now / 64'd1_000_000_000));
    put32(32'(now % 64'd1_000_000_000));
    put32(32'(stored));
    put32(32'(stored));
    for (int i = 0; i < stored; i++) put_byte(data[i]);
    $fflush(file);
    frames++;
  endfunction

  final if (file != 0) $fclose(file);

endmodule
