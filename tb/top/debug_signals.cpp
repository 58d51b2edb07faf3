#include "debug_signals.h"

#include <vector>

#include "verilated_vpi.h"

void *DebugSignals::handle(const std::string &name) {
    auto found = handles.find(name);
    if (found != handles.end())
        return found->second;
    std::vector<char> path(name.begin(), name.end());
    path.push_back(0);
    vpiHandle signal = vpi_handle_by_name(path.data(), nullptr);
    handles[name] = signal;
    return signal;
}

static void list_scope(vpiHandle scope, std::vector<std::string> &names) {
    static const PLI_INT32 kinds[] = {vpiNet, vpiReg, vpiMemory};
    for (PLI_INT32 kind : kinds) {
        vpiHandle iterator = vpi_iterate(kind, scope);
        if (!iterator)
            continue;
        while (vpiHandle signal = vpi_scan(iterator))
            names.push_back(vpi_get_str(vpiFullName, signal));
    }
    // Internal scopes include generate blocks as well as module instances
    vpiHandle children = vpi_iterate(vpiInternalScope, scope);
    if (!children)
        return;
    while (vpiHandle child = vpi_scan(children))
        list_scope(child, names);
}

std::vector<std::string> DebugSignals::list() {
    std::vector<std::string> names;
    vpiHandle tops = vpi_iterate(vpiModule, nullptr);
    if (!tops)
        return names;
    while (vpiHandle top = vpi_scan(tops))
        list_scope(top, names);
    return names;
}

bool DebugSignals::exists(const std::string &name) { return handle(name) != nullptr; }

bool DebugSignals::read(const std::string &name, uint64_t &value) {
    vpiHandle signal = static_cast<vpiHandle>(handle(name));
    if (!signal)
        return false;
    s_vpi_value data;
    data.format = vpiVectorVal;
    vpi_get_value(signal, &data);
    int width = vpi_get(vpiSize, signal);
    value = data.value.vector[0].aval;
    if (width > 32)
        value |= static_cast<uint64_t>(data.value.vector[1].aval) << 32;
    if (width < 64)
        value &= (1ull << width) - 1;
    return true;
}

bool DebugSignals::read_words(const std::string &name, std::vector<uint32_t> &words) {
    vpiHandle signal = static_cast<vpiHandle>(handle(name));
    if (!signal)
        return false;
    s_vpi_value data;
    data.format = vpiVectorVal;
    vpi_get_value(signal, &data);
    int width = vpi_get(vpiSize, signal);
    words.assign((width + 31) / 32, 0);
    for (size_t i = 0; i < words.size(); i++)
        words[i] = static_cast<uint32_t>(data.value.vector[i].aval);
    return true;
}

bool DebugSignals::write(const std::string &name, uint64_t value) {
    vpiHandle signal = static_cast<vpiHandle>(handle(name));
    if (!signal)
        return false;
    s_vpi_vecval words[2];
    words[0].aval = static_cast<PLI_INT32>(value & 0xFFFFFFFFu);
    words[0].bval = 0;
    words[1].aval = static_cast<PLI_INT32>(value >> 32);
    words[1].bval = 0;
    s_vpi_value data;
    data.format = vpiVectorVal;
    data.value.vector = words;
    vpi_put_value(signal, &data, nullptr, vpiNoDelay);
    return true;
}
