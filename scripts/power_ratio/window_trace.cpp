// ============================================================================
// window_trace.cpp    bench main that traces one time window
// ============================================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vixworth_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// ----------------------------------------------------------------------------
// Plusargs
// ----------------------------------------------------------------------------

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string prefix = name + "=";
  const std::string match = context->commandArgsPlusMatch(prefix.c_str());
  if (match.compare(0, prefix.size() + 1, "+" + prefix) != 0) {
    return "";
  }
  return match.substr(prefix.size() + 1);
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vixworth_tb>(context.get(), "ixworth_tb");

  // The run names its test and clock period, so that its log and trace can
  // be matched to it.
  const std::string period = plusarg(context.get(), "period_ns");
  std::printf("window_trace: test %s, period_ns %s\n", plusarg(context.get(), "test").c_str(),
              period.empty() ? "default" : period.c_str());

  // These names must not begin with a name that the bench tests as a prefix
  // (trace, test, period_ns), or they would change its run.
  const std::string trace_file = plusarg(context.get(), "activity_file");
  const std::string from_text  = plusarg(context.get(), "activity_from_ns");
  const std::string to_text    = plusarg(context.get(), "activity_to_ns");
  const bool wanted = !trace_file.empty() && !from_text.empty() && !to_text.empty();

  // Context time counts the bench's precision, 1 ps under its 1ns/1ps scale.
  const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
  const uint64_t from = wanted ? uint64_t(std::atoll(from_text.c_str()) * ticks_per_ns) : 0;
  const uint64_t to   = wanted ? uint64_t(std::atoll(to_text.c_str()) * ticks_per_ns) : 0;
  if (wanted && to <= from) {
    std::fprintf(stderr, "window_trace: empty window %s to %s ns\n", from_text.c_str(), to_text.c_str());
    return 2;
  }

  std::unique_ptr<VerilatedVcdC> trace;
  bool traced = false;

  // The trace opens at the window's first tick with the values that the
  // last earlier event left, and closes with a bare stamp at its last tick,
  // so that the file spans exactly the window.
  auto open_trace = [&](uint64_t now) {
    trace = std::make_unique<VerilatedVcdC>();
    bench->trace(trace.get(), 99);
    trace->open(trace_file.c_str());
    trace->dump(now);
  };
  auto close_trace = [&](uint64_t now) {
    trace->close();
    trace.reset();
    traced = true;
    std::printf("window_trace: %s holds %s to %.0f ns\n", trace_file.c_str(),
                from_text.c_str(), now / ticks_per_ns);
  };

  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();
    if (wanted && !trace && !traced && now >= from) {
      open_trace(now);
    } else if (trace) {
      trace->dump(now);
    }
    if (trace && now >= to) {
      close_trace(now);
    }
    if (!bench->eventsPending()) {
      break;
    }

    const uint64_t next = bench->nextTimeSlot();
    if (wanted && !trace && !traced && next > from) {
      context->time(from);
      bench->eval();
      open_trace(from);
    }
    if (trace && next > to) {
      context->time(to);
      bench->eval();
      trace->dump(to);
      close_trace(to);
    }
    context->time(next);
  }

  // A trace still open means the run ended inside the window.
  if (trace) {
    trace->close();
    std::printf("window_trace: %s cut short at %.0f ns\n", trace_file.c_str(),
                context->time() / ticks_per_ns);
  }
  bench->final();
  return 0;
}
