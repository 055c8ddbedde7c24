#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vkfdp_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// value of +NAME=VALUE, or empty
static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch((name + "=").c_str());
  if (match.empty()) return "";
  return match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vkfdp_tb> top{new Vkfdp_tb{context.get(), "kfdp_tb"}};

  // activity window in ps
  const std::string from_text = plusarg(context.get(), "power_from_ps");
  const std::string to_text = plusarg(context.get(), "power_to_ps");
  const std::string vcd_path = plusarg(context.get(), "power_vcd");
  const bool dumping = !vcd_path.empty();
  if (dumping && (from_text.empty() || to_text.empty())) {
    std::fprintf(stderr, "power_main: +power_vcd needs +power_from_ps and +power_to_ps\n");
    return 2;
  }
  const uint64_t from_ps = dumping ? std::strtoull(from_text.c_str(), nullptr, 10) : 0;
  const uint64_t to_ps = dumping ? std::strtoull(to_text.c_str(), nullptr, 10) : 0;

  // The dump is opened and closed here because Verilator ignores $dumpoff, and its times
  // start at zero so that the reader takes the window's length as the duration.
  std::unique_ptr<VerilatedVcdC> vcd;
  uint64_t opened_ps = 0;
  bool closed = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (dumping && !vcd && !closed && now >= from_ps) {
      vcd.reset(new VerilatedVcdC);
      top->trace(vcd.get(), 99);
      vcd->open(vcd_path.c_str());
      opened_ps = now;
      std::printf("power window opened at %llu ps\n", static_cast<unsigned long long>(now));
    }
    if (vcd) {
      vcd->dump(now - opened_ps);
      if (now >= to_ps) {
        vcd->close();
        vcd.reset();
        closed = true;
        std::printf("power window closed at %llu ps\n", static_cast<unsigned long long>(now));
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (dumping && !closed) {
    std::printf("power window not closed: the run ended at %llu ps\n",
                static_cast<unsigned long long>(context->time()));
    return 3;
  }
  return 0;
}
