// Gate-level power run of the testbench

#include "Vrotary_attention_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

struct Window {
  std::string name;
  std::string file;
  uint64_t start = 0;
  uint64_t end = 0;
  bool open = false;
  bool done = false;
  std::unique_ptr<VerilatedSaifC> saif;
  std::unique_ptr<VerilatedSaifC> start_saif;
};

// Read a window as +power_NAME=START_NS:END_NS
static bool read_window(VerilatedContext* context, Window& window) {
  const std::string key = "+power_" + window.name + "=";
  const std::string match = context->commandArgsPlusMatch(key.c_str() + 1);
  if (match.empty()) {
    return false;
  }
  unsigned long long start_ns = 0;
  unsigned long long end_ns = 0;
  if (std::sscanf(match.c_str() + key.size(), "%llu:%llu", &start_ns, &end_ns) != 2 || end_ns <= start_ns) {
    std::fprintf(stderr, "idle_power: bad window %s\n", match.c_str());
    std::exit(2);
  }
  window.start = start_ns * 1000;
  window.end = end_ns * 1000;
  const std::string folder = context->commandArgsPlusMatch("power_folder=");
  window.file = (folder.empty() ? std::string(".") : folder.substr(std::string("+power_folder=").size())) + "/" +
                window.name;
  return true;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vrotary_attention_tb>(context.get(), "TOP");

  // Register one activity file for each window before the first evaluation
  Window windows[2];
  windows[0].name = "load";
  windows[1].name = "idle";
  for (Window& window : windows) {
    if (read_window(context.get(), window)) {
      window.saif = std::make_unique<VerilatedSaifC>();
      window.start_saif = std::make_unique<VerilatedSaifC>();
      top->trace(window.saif.get(), 99);
      top->trace(window.start_saif.get(), 99);
      std::printf("idle_power: %s window %" PRIu64 " to %" PRIu64 " ps\n", window.name.c_str(), window.start,
                  window.end);
    }
  }

  // Time is in picoseconds, the precision of the testbench.
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    for (Window& window : windows) {
      if (!window.saif || window.done) {
        continue;
      }
      // Record the values at the start in a file of its own. Verilator counts a net that is high when a file
      // opens as one toggle, and this record lets the toggle be taken off again.
      if (!window.open && now >= window.start) {
        window.start_saif->open((window.file + "_start.saif").c_str());
        window.start_saif->dump(now);
        window.start_saif->close();
        window.saif->open((window.file + ".saif").c_str());
        window.open = true;
        std::printf("idle_power: %s window opened at %" PRIu64 " ps\n", window.name.c_str(), now);
        std::fflush(stdout);
      }
      if (window.open) {
        window.saif->dump(now);
        if (now >= window.end) {
          window.saif->close();
          window.open = false;
          window.done = true;
          std::printf("idle_power: %s window closed at %" PRIu64 " ps\n", window.name.c_str(), now);
          std::fflush(stdout);
        }
      }
    }
    if (!top->eventsPending()) {
      break;
    }
    context->time(top->nextTimeSlot());
  }
  top->final();

  // Report a window that the run never reached
  int missed = 0;
  for (Window& window : windows) {
    if (window.saif && !window.done) {
      std::printf("idle_power: %s window not completed\n", window.name.c_str());
      missed++;
    }
  }
  return missed ? 3 : 0;
}
