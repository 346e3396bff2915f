/* Classification model, C interface */
#ifndef KENEMA_MODEL_C_H
#define KENEMA_MODEL_C_H

#ifdef __cplusplus
extern "C" {
#endif

void *kenema_model_open(const char *rules, const char *sram);
int kenema_model_classify(void *m, int port, const unsigned char *frame, int length,
                          unsigned stamp, int *rule, int *frame_class);
unsigned kenema_model_sram_word(void *m, unsigned address);
int kenema_model_set_sram_word(void *m, unsigned address, unsigned value);
unsigned long long kenema_model_counter(void *m, int index);
void kenema_model_close(void *m);

int kenema_model_set_hash_key(void *m, int address, unsigned value);
unsigned kenema_model_hash_word(void *m, unsigned state, unsigned word);

int kenema_model_set_policer(void *m, int index, unsigned shift, unsigned burst, unsigned credit,
                             unsigned stamp);
int kenema_model_policer(void *m, int index, unsigned *shift, unsigned *burst, unsigned *credit,
                         unsigned *stamp);
int kenema_model_police(void *m, int index, unsigned stamp, unsigned length);
void kenema_model_core_reset(void *m);

/* Returns 1 (conform), 0 (exceed) or -1 (no outcome) for a POLICE of the frame being classified */
typedef int (*kenema_police_hook)(void *user, int policer, int port, unsigned stamp,
                                  unsigned length);
int kenema_model_set_police_hook(void *m, kenema_police_hook hook, void *user);

#ifdef __cplusplus
}
#endif

#endif
