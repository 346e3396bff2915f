// Classification model, C interface
#include "kenema_model_c.h"

#include "kenema_model.hpp"

#include <cstdio>
#include <exception>

using kenema::Model;

void *kenema_model_open(const char *rules, const char *sram)
{
    if (!rules || !sram) {
        std::fprintf(stderr, "kenema_model_open: null path\n");
        return nullptr;
    }
    try {
        return new Model(rules, sram);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_open: %s\n", error.what());
        return nullptr;
    }
}

int kenema_model_classify(void *m, int port, const unsigned char *frame, int length,
                          unsigned stamp, int *rule, int *frame_class)
{
    if (!m || length < 0) {
        std::fprintf(stderr, "kenema_model_classify: bad argument\n");
        return -1;
    }
    try {
        const kenema::Verdict verdict = static_cast<Model *>(m)->classify(
            port, frame, static_cast<size_t>(length), stamp);
        if (rule)
            *rule = verdict.rule;
        if (frame_class)
            *frame_class = verdict.frame_class;
        return verdict.code;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_classify: %s\n", error.what());
        return -1;
    }
}

unsigned kenema_model_sram_word(void *m, unsigned address)
{
    if (!m)
        return 0;
    try {
        return static_cast<Model *>(m)->sram_word(address);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_sram_word: %s\n", error.what());
        return 0;
    }
}

int kenema_model_set_sram_word(void *m, unsigned address, unsigned value)
{
    if (!m)
        return -1;
    try {
        static_cast<Model *>(m)->set_sram_word(address, value);
        return 0;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_set_sram_word: %s\n", error.what());
        return -1;
    }
}

unsigned long long kenema_model_counter(void *m, int index)
{
    if (!m)
        return 0;
    try {
        return static_cast<Model *>(m)->counter(index);
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_counter: %s\n", error.what());
        return 0;
    }
}

void kenema_model_close(void *m)
{
    delete static_cast<Model *>(m);
}

int kenema_model_set_hash_key(void *m, int address, unsigned value)
{
    if (!m) {
        std::fprintf(stderr, "kenema_model_set_hash_key: null model\n");
        return -1;
    }
    try {
        static_cast<Model *>(m)->set_hash_key_word(address, value);
        return 0;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_set_hash_key: %s\n", error.what());
        return -1;
    }
}

unsigned kenema_model_hash_word(void *m, unsigned state, unsigned word)
{
    if (!m)
        return 0;
    return static_cast<Model *>(m)->hash(state, word);
}

int kenema_model_set_policer(void *m, int index, unsigned shift, unsigned burst, unsigned credit,
                             unsigned stamp)
{
    if (!m) {
        std::fprintf(stderr, "kenema_model_set_policer: null model\n");
        return -1;
    }
    try {
        static_cast<Model *>(m)->set_policer(index, kenema::Policer{shift, burst, credit, stamp});
        return 0;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_set_policer: %s\n", error.what());
        return -1;
    }
}

int kenema_model_policer(void *m, int index, unsigned *shift, unsigned *burst, unsigned *credit,
                         unsigned *stamp)
{
    if (!m) {
        std::fprintf(stderr, "kenema_model_policer: null model\n");
        return -1;
    }
    try {
        const kenema::Policer state = static_cast<Model *>(m)->policer(index);
        if (shift)
            *shift = state.shift;
        if (burst)
            *burst = state.burst;
        if (credit)
            *credit = state.credit;
        if (stamp)
            *stamp = state.stamp;
        return 0;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_policer: %s\n", error.what());
        return -1;
    }
}

int kenema_model_police(void *m, int index, unsigned stamp, unsigned length)
{
    if (!m) {
        std::fprintf(stderr, "kenema_model_police: null model\n");
        return -1;
    }
    try {
        return static_cast<Model *>(m)->police(index, stamp, length) ? 1 : 0;
    } catch (const std::exception &error) {
        std::fprintf(stderr, "kenema_model_police: %s\n", error.what());
        return -1;
    }
}

void kenema_model_core_reset(void *m)
{
    if (m)
        static_cast<Model *>(m)->core_reset();
}

int kenema_model_set_police_hook(void *m, kenema_police_hook hook, void *user)
{
    if (!m) {
        std::fprintf(stderr, "kenema_model_set_police_hook: null model\n");
        return -1;
    }
    if (!hook) {
        static_cast<Model *>(m)->set_police_hook(nullptr);
        return 0;
    }
    static_cast<Model *>(m)->set_police_hook([hook, user](const kenema::PoliceRequest &request) {
        return hook(user, request.policer, request.port, request.stamp, request.length);
    });
    return 0;
}
