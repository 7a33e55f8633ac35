/* Read channel of the model figures for the acquisition test (tests/unit/acquisition_tb.sv), sample by
 * sample, so that the bench can change the channel's rate while it runs.
 *
 * The written data are the NRZI channel bits of the reference model's frames (model/channel.py, make_frames),
 * which tests/unit/acquisition_bits.py writes one byte a bit; the stream wraps at the end of the file, whose
 * frame count is a multiple of the seven sync IDs. Each NRZ bit is a rectangle of MARK bits seen through a
 * Gaussian spot of SPOT bits rms (bit_pulse of the model), scaled so that a long run reads AMPLITUDE LSB, with
 * Gaussian noise before rounding, as make_run of the model does.
 */
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>

/* Verilator compiles this file as C++; the DPI names keep C linkage. */
#ifdef __cplusplus
extern "C" {
#endif

#define MARK 3.0
#define SPOT 0.5
#define REACH 6                 /* bits either side of a sample that reach it */
#define TABLE_STEP 4096         /* table points per bit */

static signed char *levels;     /* +-1, NRZ from NRZI with the first level +1 */
static long count;
static int wrap_sign = 1;       /* the level after a wrap continues from the last bit */
static double *table;
static double position;         /* bit position of the next sample */
static double rate;             /* channel bits per sample */
static double amplitude = 48.0;
static double noise = 1.5;
static double dc = 0.0;
static double asymmetry = 0.0;
static uint64_t rng_state;

static double normal_cdf(double x) { return 0.5 * erfc(-x / sqrt(2.0)); }

static double pulse(double t)
{
    double half = MARK / 2.0;
    return (normal_cdf((t + half) / SPOT) - normal_cdf((t - half) / SPOT)) / MARK;
}

static uint64_t next_random(void)
{
    /* splitmix64 */
    uint64_t z = (rng_state += 0x9E3779B97F4A7C15ULL);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

static double uniform(void) { return ((next_random() >> 11) + 0.5) / 9007199254740992.0; }

static double gaussian(void)
{
    return sqrt(-2.0 * log(uniform())) * cos(2.0 * M_PI * uniform());
}

/* Returns 0, or -1 when the bit file cannot be read. */
int channel_open(const char *path, int seed, double bits_per_sample, double start_phase)
{
    FILE *file = fopen(path, "rb");
    long k;
    int level = 1;
    int ones = 0;

    if (file == NULL) {
        return -1;
    }
    fseek(file, 0, SEEK_END);
    count = ftell(file);
    fseek(file, 0, SEEK_SET);
    if (count < 100000) {
        fclose(file);
        return -1;
    }
    levels = (signed char *)malloc(count);
    unsigned char *bits = (unsigned char *)malloc(count);
    if (fread(bits, 1, count, file) != (size_t)count) {
        fclose(file);
        return -1;
    }
    fclose(file);
    for (k = 0; k < count; k++) {
        if (bits[k] > 1) {
            return -1;
        }
        if (bits[k]) {
            level = -level;
            ones++;
        }
        levels[k] = (signed char)level;
    }
    free(bits);
    /* the first bit after a wrap flips the last level if it is a transition */
    wrap_sign = (ones & 1) ? -1 : 1;

    table = (double *)malloc(sizeof(double) * (2 * REACH * TABLE_STEP + 2));
    for (k = 0; k <= 2 * REACH * TABLE_STEP + 1; k++) {
        table[k] = pulse((double)k / TABLE_STEP - REACH);
    }
    rng_state = 0x5DEECE66DULL * (uint64_t)(seed + 1);
    rate = bits_per_sample;
    position = start_phase + REACH;
    return 0;
}

void channel_set_rate(double bits_per_sample) { rate = bits_per_sample; }

double channel_rate(void) { return rate; }

void channel_set_impairments(double new_amplitude, double new_noise, double new_dc, double new_asymmetry)
{
    amplitude = new_amplitude;
    noise = new_noise;
    dc = new_dc;
    asymmetry = new_asymmetry;
}

static double level_at(long k)
{
    long turn = k / count;
    int sign = (wrap_sign < 0 && (turn & 1)) ? -1 : 1;
    return (double)(sign * levels[k % count]);
}

/* The next ADC sample, two's complement in eight bits. */
int channel_sample(void)
{
    long base = (long)floor(position);
    double clean = 0.0;
    double analog;
    long k;

    for (k = base - REACH + 1; k <= base + REACH; k++) {
        double t = position - (double)k;          /* -REACH .. REACH */
        double index = (t + REACH) * TABLE_STEP;
        long i = (long)index;
        double f = index - (double)i;
        clean += level_at(k) * (table[i] + f * (table[i + 1] - table[i]));
    }
    analog = amplitude * (clean + asymmetry * clean * clean) + dc + noise * gaussian();
    position += rate;
    analog = floor(analog + 0.5);
    if (analog > 127.0) {
        analog = 127.0;
    }
    if (analog < -128.0) {
        analog = -128.0;
    }
    return (int)analog & 0xFF;
}

/* Channel bits read so far. */
double channel_position(void) { return position - REACH; }

#ifdef __cplusplus
}
#endif
