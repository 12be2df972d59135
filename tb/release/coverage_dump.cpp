// Coverage dump at the end of a run

#include <cstdio>
#include <cstdlib>
#include <string>

#include <unistd.h>

#include "verilated.h"
#include "verilated_cov.h"

// Write one file per model, named by process and model count, into
// COVERAGE_DIR, so that tests that run side by side never share a file
extern "C" void coverage_dump_write() {
    static int models = 0;
    const char *directory = std::getenv("COVERAGE_DIR");
    std::string path = std::string(directory ? directory : ".") + "/coverage_" +
                       std::to_string(getpid()) + "_" + std::to_string(models++) + ".dat";
    Verilated::threadContextp()->coveragep()->write(path.c_str());
    std::printf("coverage: wrote %s\n", path.c_str());
    std::fflush(stdout);
}
