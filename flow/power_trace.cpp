// ------------------------------------------------------------------------------
// power_trace.cpp    Bench run that writes SAIF over a time window
// ------------------------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vrbe_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);

    std::string saif_file = "activity.saif";
    double from_ns = 0.0;
    double to_ns = -1.0;
    const char* value;
    if ((value = context->commandArgsPlusMatch("saif=")) && *value) saif_file = std::string(value).substr(6);
    if ((value = context->commandArgsPlusMatch("from_ns=")) && *value) from_ns = std::atof(value + 9);
    if ((value = context->commandArgsPlusMatch("to_ns=")) && *value) to_ns = std::atof(value + 7);

    // Time is counted in ps, the bench's precision
    const uint64_t from_ps = static_cast<uint64_t>(from_ns * 1000.0 + 0.5);
    const uint64_t to_ps = to_ns < 0 ? UINT64_MAX : static_cast<uint64_t>(to_ns * 1000.0 + 0.5);

    const std::unique_ptr<Vrbe_tb> top{new Vrbe_tb{context.get(), "rbe_tb"}};
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t first_ps = 0;
    uint64_t last_ps = 0;

    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (!saif && now >= from_ps && now <= to_ps) {
            saif.reset(new VerilatedSaifC);
            top->trace(saif.get(), 99);
            saif->open(saif_file.c_str());
            first_ps = now;
        }
        if (saif && now <= to_ps) {
            saif->dump(now);
            last_ps = now;
        }
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        // Close the window at its end, so that the file covers exactly to_ns
        if (saif && now < to_ps && next > to_ps) {
            context->time(to_ps);
            saif->dump(to_ps);
            last_ps = to_ps;
        }
        if (saif && next > to_ps) break;
        context->time(next);
    }
    if (!saif) {
        std::fprintf(stderr, "power_trace: the run ended before %.3f ns\n", from_ns);
        return 1;
    }
    saif->close();
    top->final();
    std::printf("power_trace: %s from %.3f to %.3f ns%s\n", saif_file.c_str(), first_ps / 1000.0,
                last_ps / 1000.0, context->gotFinish() ? ", run finished" : "");
    return 0;
}
