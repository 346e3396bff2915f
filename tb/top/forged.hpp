// Directed frames of the forged flow scenario
#ifndef TB_FORGED_HPP
#define TB_FORGED_HPP

#include <cstdint>
#include <vector>

namespace tb {

struct DirectedFrame {
    int port = 0;
    const char *label = "";
    std::vector<uint8_t> bytes;
    int code = 0;
    int rule = 0;
    int live = 0;
};

std::vector<DirectedFrame> forged_flow_frames(int link);
std::vector<DirectedFrame> modbus_frames(int link);
void stamp_directed(std::vector<uint8_t> &bytes, int port, uint32_t serial);

}

#endif
