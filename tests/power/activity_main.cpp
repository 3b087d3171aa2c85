// Activity run of the top-level testbench

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vpnt_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static double plusarg_ns(VerilatedContext* context, const char* name) {
  const std::string match = context->commandArgsPlusMatch(name);
  if (match.empty()) {
    return -1.0;
  }
  return std::atof(match.c_str() + std::string(name).size() + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vpnt_tb>(context.get());

  // Read the window and the output file
  const double from_ns = plusarg_ns(context.get(), "saif_from_ns=");
  const double to_ns = plusarg_ns(context.get(), "saif_to_ns=");
  const std::string file_match = context->commandArgsPlusMatch("saif=");
  if (from_ns < 0.0 || to_ns <= from_ns || file_match.empty()) {
    std::fprintf(stderr, "activity: give +saif=FILE +saif_from_ns=N +saif_to_ns=N with N rising\n");
    return 2;
  }
  const std::string file = file_match.substr(std::string("+saif=").size());
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from = static_cast<uint64_t>(std::llround(from_ns * ticks_per_ns));
  const uint64_t to = static_cast<uint64_t>(std::llround(to_ns * ticks_per_ns));

  // Times go to the SAIF file counted from the window's start, so that its
  // duration and its T0 and T1 cover the window alone. A bit that is high
  // when the file opens counts one toggle too many, which is left in.
  VerilatedSaifC saif;
  bool opened = false;
  bool closed = false;

  while (!context->gotFinish()) {
    top->eval();
    if (opened && !closed) {
      saif.dump(context->time() - from);
    }
    if (!top->eventsPending()) {
      break;
    }
    const uint64_t next = top->nextTimeSlot();
    if (!opened && next >= from) {
      context->time(from);
      top->trace(&saif, 99);
      saif.open(file.c_str());
      saif.dump(0);
      opened = true;
      std::printf("activity: window opened at %.3f ns\n", from_ns);
    }
    if (opened && !closed && next >= to) {
      saif.dump(to - from);
      saif.close();
      closed = true;
      std::printf("activity: window closed at %.3f ns, %s written\n", to_ns, file.c_str());
    }
    context->time(next);
  }
  top->final();

  if (!closed) {
    std::printf("activity: FAIL, the run ended at %.3f ns, before the window closed\n",
                context->time() / ticks_per_ns);
    if (opened) {
      saif.close();
    }
    return 1;
  }
  return 0;
}
