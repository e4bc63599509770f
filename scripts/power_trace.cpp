// Windowed activity trace of the top-level bench

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vthornbill_ecc_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context->commandArgsPlusMatch(name);
    if (match.compare(0, prefix.size(), prefix) != 0) return "";
    return match.substr(prefix.size());
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vthornbill_ecc_tb> top{new Vthornbill_ecc_tb{context.get(), "TOP"}};

    // Read the window, in ns, and turn it into simulation time units
    const std::string file = plusarg(context.get(), "trace_file");
    const std::string from_text = plusarg(context.get(), "trace_from_ns");
    const std::string to_text = plusarg(context.get(), "trace_to_ns");
    const bool tracing = !file.empty();
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    uint64_t from = 0;
    uint64_t to = 0;
    if (tracing) {
        if (from_text.empty() || to_text.empty()) {
            std::fprintf(stderr, "power_trace: +trace_file needs +trace_from_ns and +trace_to_ns (a time or 'end')\n");
            return 2;
        }
        from = static_cast<uint64_t>(std::llround(std::atof(from_text.c_str()) * units_per_ns));
        to = to_text == "end" ? UINT64_MAX
                              : static_cast<uint64_t>(std::llround(std::atof(to_text.c_str()) * units_per_ns));
        if (to <= from) {
            std::fprintf(stderr, "power_trace: the window ends before it starts\n");
            return 2;
        }
        std::printf("power_trace: tracing %s from %s ns to %s ns\n", file.c_str(), from_text.c_str(),
                    to_text.c_str());
    }

    VerilatedVcdC trace;
    if (tracing) top->trace(&trace, 99);
    bool open = false;
    bool closed = false;
    uint64_t dumped = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (tracing && !open && now >= from) {
            trace.open(file.c_str());
            open = true;
            std::printf("power_trace: window opened at %.3f ns\n", now / units_per_ns);
            std::fflush(stdout);
        }
        if (open && !closed) {
            trace.dump(now);
            dumped = now;
        }
        if (open && !closed && now >= to) {
            trace.close();
            closed = true;
            std::printf("power_trace: window closed at %.3f ns\n", now / units_per_ns);
            std::fflush(stdout);
        }
        if (!top->eventsPending()) break;

        // Stop at the window's edges even where no event falls on them
        uint64_t next = top->nextTimeSlot();
        if (tracing && !open && from > now && from < next) next = from;
        if (open && !closed && to > now && to < next) next = to;
        context->time(next);
    }
    top->final();

    // Close a window that runs to the end of the run, and fail one that the run did not reach
    if (tracing && !closed && open && to == UINT64_MAX) {
        if (context->time() > dumped) trace.dump(context->time());
        trace.close();
        std::printf("power_trace: window closed at %.3f ns\n", context->time() / units_per_ns);
        return 0;
    }
    if (tracing && !closed) {
        if (open) trace.close();
        std::fprintf(stderr, "power_trace: the run ended at %.3f ns, before the window closed\n",
                     context->time() / units_per_ns);
        return 3;
    }
    return 0;
}
