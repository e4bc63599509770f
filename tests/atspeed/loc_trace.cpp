// Trace windows of the launch-on-capture bench

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <string>

#include "Vloc_tb.h"
#include "Vloc_tb__Dpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

// The bench names a window when it opens one and gives an empty name when it closes it. Each request is
// served after the time step settles, so a window starts and ends on settled values.
static std::string requested;
static bool pending = false;

void loc_trace(const char* name) {
    requested = name;
    pending = true;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vloc_tb> top{new Vloc_tb{context.get(), "TOP"}};

    // Read the trace folder; without one the windows are only counted
    std::string folder;
    const std::string match = context->commandArgsPlusMatch("trace_dir");
    if (match.rfind("+trace_dir=", 0) == 0) folder = match.substr(std::string{"+trace_dir="}.size());
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());

    VerilatedVcdC trace;
    if (!folder.empty()) top->trace(&trace, 99);
    std::string open_name;
    int windows = 0;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (pending) {
            pending = false;
            if (!requested.empty() && open_name.empty()) {
                open_name = requested;
                if (!folder.empty()) {
                    trace.open((folder + "/" + open_name + ".vcd").c_str());
                    trace.dump(now);
                }
                std::printf("loc_trace: window %s opened at %.3f ns\n", open_name.c_str(), now / units_per_ns);
            } else if (requested.empty() && !open_name.empty()) {
                if (!folder.empty()) {
                    trace.dump(now);
                    trace.close();
                }
                std::printf("loc_trace: window %s closed at %.3f ns\n", open_name.c_str(), now / units_per_ns);
                open_name.clear();
                windows++;
            } else {
                std::fprintf(stderr, "loc_trace: window request '%s' with '%s' open\n", requested.c_str(),
                             open_name.c_str());
                return 2;
            }
            std::fflush(stdout);
        } else if (!open_name.empty() && !folder.empty()) {
            trace.dump(now);
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    if (!open_name.empty()) {
        std::fprintf(stderr, "loc_trace: the run ended with the window %s open\n", open_name.c_str());
        return 3;
    }
    if (!context->gotFinish()) {
        std::fprintf(stderr, "loc_trace: the run ran out of events before $finish\n");
        return 3;
    }
    std::printf("loc_trace: %d windows%s\n", windows, folder.empty() ? ", not traced" : "");
    return 0;
}
