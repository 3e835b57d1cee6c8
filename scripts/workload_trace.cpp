// Workload run with a traced window

#include <memory>
#include <string>

#include "Vbench.h"
#include "Vbench__Dpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static bool window_wanted = false;

void trace_window(int open) { window_wanted = open != 0; }

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get());

    // Trace only while the bench holds the window open, and only the first window
    const std::string argument = context->commandArgsPlusMatch("idle_trace=");
    const std::string path = argument.empty() ? "" : argument.substr(std::string("+idle_trace=").size());
    VerilatedVcdC trace;
    top->trace(&trace, 99);
    bool tracing = false;
    bool traced = false;

    // Run the bench, event by event
    while (!context->gotFinish()) {
        top->eval();
        if (window_wanted && !tracing && !traced && !path.empty()) {
            trace.open(path.c_str());
            tracing = true;
        }
        if (tracing) trace.dump(context->time());
        if (tracing && !window_wanted) {
            trace.close();
            tracing = false;
            traced = true;
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    if (tracing) trace.close();
    top->final();
    return 0;
}
