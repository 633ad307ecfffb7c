// Assertion count for the closing checks of tb_top, and the UDP socket of client_bridge
#include "verilated.h"

#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/socket.h>
#include <unistd.h>

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

extern "C" int tb_error_count() { return Verilated::threadContextp()->errorCount(); }

namespace {
int bridge_socket = -1;
unsigned char bridge_in[2048];
unsigned char bridge_out[2048];
sockaddr_in bridge_client;
bool bridge_client_known = false;
int bridge_exit = -1;
}  // namespace

// A socket on a free loopback port. The port goes into port_file through a rename, so that the
// runner never reads half a number.
extern "C" int bridge_open(const char* port_file) {
  bridge_socket = socket(AF_INET, SOCK_DGRAM, 0);
  if (bridge_socket < 0) return -1;
  sockaddr_in local{};
  local.sin_family = AF_INET;
  local.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  local.sin_port = 0;
  socklen_t length = sizeof local;
  if (bind(bridge_socket, reinterpret_cast<sockaddr*>(&local), sizeof local) < 0
      || getsockname(bridge_socket, reinterpret_cast<sockaddr*>(&local), &length) < 0)
    return -1;
  int port = ntohs(local.sin_port);
  std::string partial = std::string(port_file) + ".partial";
  FILE* file = std::fopen(partial.c_str(), "w");
  if (!file) return -1;
  std::fprintf(file, "%d\n", port);
  std::fclose(file);
  if (std::rename(partial.c_str(), port_file) != 0) return -1;
  return port;
}

// Length of the next datagram, -1 when none waits, -2 for the runner's "end N" after the client
// exited with status N
extern "C" int bridge_receive() {
  if (bridge_socket < 0) return -1;
  sockaddr_in source{};
  socklen_t length = sizeof source;
  ssize_t got = recvfrom(bridge_socket, bridge_in, sizeof bridge_in - 1, MSG_DONTWAIT,
                         reinterpret_cast<sockaddr*>(&source), &length);
  if (got < 0) return -1;
  if (got >= 4 && std::memcmp(bridge_in, "end ", 4) == 0) {
    bridge_in[got] = 0;
    bridge_exit = std::atoi(reinterpret_cast<char*>(bridge_in) + 4);
    return -2;
  }
  bridge_client = source;
  bridge_client_known = true;
  return static_cast<int>(got);
}

extern "C" int bridge_byte(int index) { return bridge_in[index]; }

extern "C" void bridge_put(int index, int value) { bridge_out[index] = static_cast<unsigned char>(value); }

extern "C" void bridge_send(int length) {
  if (bridge_socket < 0 || !bridge_client_known) return;
  sendto(bridge_socket, bridge_out, length, 0, reinterpret_cast<sockaddr*>(&bridge_client), sizeof bridge_client);
}

extern "C" int bridge_exit_status() { return bridge_exit; }

extern "C" void bridge_close() {
  if (bridge_socket >= 0) close(bridge_socket);
  bridge_socket = -1;
}
