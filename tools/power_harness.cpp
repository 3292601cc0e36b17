// ---------------------------------------------------------------------------
// power_harness.cpp  Bench driver that writes SAIF over a window
// ---------------------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

// Times in ns from a plusarg, or the fallback when it is absent
static double plusarg_ns(VerilatedContext* context, const char* name, double fallback) {
  std::string head = std::string(name) + "=";
  const char* match = context->commandArgsPlusMatch(head.c_str());
  if (!match || !*match) return fallback;
  return std::atof(match + head.size() + 1);
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  const std::unique_ptr<Vbench> bench{new Vbench{context.get(), "TOP"}};

  const char* file_match = context->commandArgsPlusMatch("activity_file=");
  if (!file_match || !*file_match) {
    std::fprintf(stderr, "ACTIVITY FAIL: no +activity_file=PATH\n");
    return 2;
  }
  const std::string file = file_match + std::string("+activity_file=").size();

  // Simulation time counts in ps (timescale 1ns/1ps)
  const double ticks_per_ns = 1000.0;
  const double from_ns = plusarg_ns(context.get(), "activity_from_ns", 0.0);
  const double to_ns = plusarg_ns(context.get(), "activity_to_ns", -1.0);
  const uint64_t from_tick = static_cast<uint64_t>(from_ns * ticks_per_ns + 0.5);
  const uint64_t to_tick = to_ns < 0 ? UINT64_MAX : static_cast<uint64_t>(to_ns * ticks_per_ns + 0.5);

  VerilatedSaifC trace;
  bench->trace(&trace, 99);
  bool open = false;
  bool closed = false;
  uint64_t opened_at = 0;
  uint64_t closed_at = 0;

  // The trace is given times from the window's start, because its writer
  // counts the state durations from time 0.
  uint64_t last = 0;
  while (true) {
    const uint64_t now = context->time();
    if (!open && !closed && now >= from_tick) {
      trace.open(file.c_str());
      open = true;
      opened_at = now;
    }
    if (open && now >= to_tick) {
      trace.dump(now - opened_at);
      trace.close();
      open = false;
      closed = true;
      closed_at = now;
    }
    bench->eval();
    last = now;
    if (open) trace.dump(now - opened_at);
    if (context->gotFinish() || !bench->eventsPending()) break;
    const uint64_t next = bench->nextTimeSlot();
    // A window edge between two events gets a step of its own
    if (!open && !closed && from_tick > now && from_tick < next) {
      context->time(from_tick);
    } else if (open && to_tick > now && to_tick < next) {
      context->time(to_tick);
    } else {
      context->time(next);
    }
  }
  bench->final();
  if (open) {
    trace.close();
    closed_at = last;
  } else if (!closed) {
    std::printf("ACTIVITY FAIL: the run ended at %.3f ns, before the window opened\n", last / ticks_per_ns);
    return 1;
  }
  std::printf("ACTIVITY window %.3f %.3f ns\n", opened_at / ticks_per_ns, closed_at / ticks_per_ns);
  if (!context->gotFinish()) {
    std::printf("ACTIVITY FAIL: the run stopped at %.3f ns without $finish\n", last / ticks_per_ns);
    return 1;
  }
  return 0;
}
