#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ovc_check.h"
#include "ovc_model.h"

static int failures;
static int checks;

static void expect(int condition, const char *test, const char *what, long long got, long long want)
{
    checks++;
    if (!condition) {
        failures++;
        printf("FAIL %s: %s is %lld, expected %lld\n", test, what, got, want);
    }
}

static void expect_equal(const char *test, const char *what, long long got, long long want)
{
    expect(got == want, test, what, got, want);
}

/* HAND-WORKED FIGURES */
struct expected_shot {
    size_t index;
    int32_t x, y;
    uint32_t width, height, type, first, last;
};

struct hand_case {
    const char *name;
    struct ovc_config config;
    struct ovc_subfield entry;
    int32_t coef[OVC_COEFFICIENTS];
    struct ovc_figure figure;
    enum ovc_outcome outcome;
    int64_t x[4], y[4];
    size_t shots;
    size_t listed;
    struct expected_shot shot[16];
};

#define CENTRE 0x80000
#define DOSE 0x5A

static const struct hand_case hand_cases[] = {
    /* Rectangle, zero coefficients. Origin at the centre, so dX is the
       offset in nm and every position is 8 times it. Both edges and sides
       snap, the span is 8000 steps: row mode, h = 65535, one row. */
    {
        "rectangle", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 100, 600, 200, 1200, 0x1234, 0x0001, 0, DOSE, 1, 1, 0, 0 },
        OVC_SHOTS, { 1600, 9600, 1600, 9600 }, { 800, 800, 4800, 4800 },
        1, 1, { { 0, 1600, 800, 8000, 4000, 0, 1, 1 } }
    },
    /* Pure offset. c[0] = 1280: S_x = 1280 * 2^17 = 10 * 2^24, so
       corr_x = (10 * 2^24 + 2^23) >>> 24 = 10. c[10] = -640:
       S_y = -5 * 2^24, (-5 * 2^24 + 2^23) >>> 24 = floor(-4.5) = -5. */
    {
        "offset", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 },
        { 1280, 0, 0, 0, 0, 0, 0, 0, 0, 0, -640 },
        { 100, 600, 200, 1200, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_SHOTS, { 1610, 9610, 1610, 9610 }, { 795, 795, 4795, 4795 },
        1, 1, { { 0, 1610, 795, 8000, 4000, 0, 1, 1 } }
    },
    /* Half a step rounds up. c[0] = 64: S_x = 2^23, (2^23 + 2^23) >>> 24 = 1.
       c[10] = -64: S_y = -2^23, (-2^23 + 2^23) >>> 24 = 0. */
    {
        "half step", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 },
        { 64, 0, 0, 0, 0, 0, 0, 0, 0, 0, -64 },
        { 100, 600, 200, 1200, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_SHOTS, { 1601, 9601, 1601, 9601 }, { 800, 800, 4800, 4800 },
        1, 1, { { 0, 1601, 800, 8000, 4000, 0, 1, 1 } }
    },
    /* Rotation, c[2] = -2^20 (x by v) and c[11] = 2^20 (y by u), a 400 nm
       square with its bottom-left vertex at the centre.
       BL: u = v = 0, no correction, (0, 0).
       BR: u = 100, v = 0. S_y = 2^20 * 100, (104857600 + 2^23) >>> 24 =
       floor(6.75) = 6, so (3200, 6).
       TL: u = 0, v = 100. S_x = -104857600, floor(-5.75) = -6, so (-6, 3200).
       TR: uv = 10000 >>> 17 = 0, so (3194, 3206).
       dyb = dyt = 6 <= 8, dxl = dxr = -6 with s = 0, span 3206: row mode.
       h = 8 * 3200 / 6 = 4266 > 3200, one row. L(0) = 0,
       R(0) = 3200 + fdiv(-6 * -6, 3200) = 3200. */
    {
        "rotation", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 },
        { 0, 0, -(1 << 20), 0, 0, 0, 0, 0, 0, 0, 0, 1 << 20 },
        { 0, 400, 0, 400, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_SHOTS, { 0, 3200, -6, 3194 }, { 0, 6, 3200, 3206 },
        1, 1, { { 0, 0, 0, 3200, 3200, 0, 1, 1 } }
    },
    /* Row-mode cut, zero coefficients. Vertices (0, 0), (8000, 0),
       (0, 8000), (15200, 8000). Right side: run 7200 over 8000, s = +1,
       dev = -800 > 8. hr = 8 * 8000 / 800 = 80, so 100 rows of 80 steps.
       Row k: L = 0, R = 8000 + 80k + fdiv(-800 * 80k, 8000) = 8000 + 72k.
       Type: right side leaning right, 1 << 2 = 4. */
    {
        "row cut", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 1000, 0, 1000, 0, 1900, 0, DOSE, 0, 0, 0, 0 },
        OVC_SHOTS, { 0, 8000, 0, 15200 }, { 0, 0, 8000, 8000 },
        100, 4,
        {
            { 0, 0, 0, 8000, 80, 4, 1, 0 },
            { 1, 0, 80, 8072, 80, 4, 0, 0 },
            { 50, 0, 4000, 11600, 80, 4, 0, 0 },
            { 99, 0, 7920, 15128, 80, 4, 0, 1 }
        }
    },
    /* Grid-mode cut, c[11] = 2^20, an 8000 nm by 40 nm rectangle.
       BR: u = 2000, S_y = 2^20 * 2000, floor(125.5) = 125, so (64000, 125).
       TL (0, 320), TR (64000, 445). dyb = dyt = 125 > 8: grid mode.
       Sides vertical, h = 65535, one row from 0 to 445, crossed.
       wb = wt = 8 * 64000 / 125 = 4096. Scan left to right, 16 columns.
       Column j: xa = 4096j, B(xa) = fdiv(125 * 4096j, 64000) = 8j,
       T(xa) = 320 + 8j, so y = 8j and height 320. The last column is
       64000 - 61440 = 2560 wide. */
    {
        "grid cut", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 },
        { 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1 << 20 },
        { 0, 40, 0, 8000, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_SHOTS, { 0, 64000, 0, 64000 }, { 0, 125, 320, 445 },
        16, 4,
        {
            { 0, 0, 0, 4096, 320, 0, 1, 0 },
            { 1, 4096, 8, 4096, 320, 0, 0, 0 },
            { 7, 28672, 56, 4096, 320, 0, 0, 0 },
            { 15, 61440, 120, 2560, 320, 0, 0, 1 }
        }
    },
    /* Apex at the bottom, zero coefficients. Vertices (4000, 0) twice,
       (0, 4000), (8000, 4000). Sides at s = -1 and +1 with no deviation,
       one row. L(0) = R(0) = 4000: the bottom width is zero and the sides
       open upwards, so the row is one triangle shot. Type 2 | 1 << 2 = 6. */
    {
        "bottom apex", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 500, 500, 500, 0, 1000, 0, DOSE, 0, 0, 0, 0 },
        OVC_SHOTS, { 4000, 4000, 0, 8000 }, { 0, 0, 4000, 4000 },
        1, 1, { { 0, 4000, 0, 0, 4000, 6, 1, 1 } }
    },
    /* Apex cut, zero coefficients. Vertices (0, 0), (16000, 0),
       (8000, 8080) twice. Left: s = +1, dev = 8000 - 8080 = -80. Right:
       s = -1, dev = 80. h = 8 * 8080 / 80 = 808, 10 rows.
       Row k: L = 808k + fdiv(-80 * 808k, 8080) = 800k, R = 16000 - 800k,
       width 16000 - 1600k, top width 16000 - 1600k - 2 * 808.
       Row 9: width 1600, top width -16, so the height is cut to
       1600 / 2 = 800. Type 1 | 2 << 2 = 9. */
    {
        "apex cut", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 1010, 0, 2000, 1000, 1000, 0, DOSE, 0, 0, 0, 0 },
        OVC_SHOTS, { 0, 16000, 8000, 8000 }, { 0, 0, 8080, 8080 },
        10, 3,
        {
            { 0, 0, 0, 16000, 808, 9, 1, 0 },
            { 8, 6400, 6464, 3200, 808, 9, 0, 0 },
            { 9, 7200, 7272, 1600, 800, 9, 0, 1 }
        }
    },
    /* Corrected position at the edge of the shot word. Centre x = 0 and
       X = 0xF0001 + 65535 = 2^20, so 8 * dX = 2^23, one step too far.
       c[0] = -128: S_x = -2^24, floor(-0.5) = -1, and 2^23 - 1 fits.
       BL: X = 0xF0001 + 65000 = 1048041, 8X - 1 = 8384327. */
    {
        "shot word edge", { 8, 0, CENTRE }, { 0xF0001, CENTRE, 0 },
        { -128 },
        { 0, 100, 65000, 65535, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_SHOTS, { 8384327, 8388607, 8384327, 8388607 }, { 0, 0, 800, 800 },
        1, 1, { { 0, 8384327, 0, 4280, 800, 0, 1, 1 } }
    },
    /* The same figure without the correction reaches 2^23: range error. */
    {
        "shot word overflow", { 8, 0, CENTRE }, { 0xF0001, CENTRE, 0 }, { 0 },
        { 0, 100, 65000, 65535, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_RANGE_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    /* X = 0xF0002 + 65535 = 2^20 + 1 lies outside the field. */
    {
        "out of field", { 8, CENTRE, CENTRE }, { 0xF0002, CENTRE, 0 }, { 0 },
        { 0, 100, 65000, 65535, 0, 0, 0, DOSE, 1, 0, 0, 0 },
        OVC_RANGE_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    /* Format errors: reserved shape, inverted edge, side flatter than 45. */
    {
        "reserved shape", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 100, 0, 100, 0, 100, 0, DOSE, 2, 0, 0, 0 },
        OVC_FORMAT_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    {
        "inverted edge", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 100, 50, 40, 50, 60, 0, DOSE, 0, 0, 0, 0 },
        OVC_FORMAT_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    {
        "flat side", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 100, 0, 500, 101, 500, 0, DOSE, 0, 0, 0, 0 },
        OVC_FORMAT_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    /* Zero area: both edges of zero width. */
    {
        "zero area", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 100, 30, 30, 30, 30, 0, DOSE, 0, 0, 0, 0 },
        OVC_ZERO_AREA, { 0 }, { 0 }, 0, 0, { { 0 } }
    }
};

static void run_hand_case(const struct hand_case *h)
{
    struct ovc_shot_list shots = { NULL, 0, 0 };
    struct ovc_result result;
    uint32_t word[4];
    size_t i;

    ovc_figure_pack(&h->figure, word);
    ovc_model_figure(word, &h->entry, h->coef, &h->config, &result, &shots);

    expect_equal(h->name, "outcome", result.outcome, h->outcome);
    expect_equal(h->name, "shot count", (long long)shots.count, (long long)h->shots);
    if (h->outcome == OVC_SHOTS) {
        for (i = 0; i < 4; i++) {
            expect_equal(h->name, "corrected x", result.x[i], h->x[i]);
            expect_equal(h->name, "corrected y", result.y[i], h->y[i]);
        }
    }
    for (i = 0; i < h->listed && h->shot[i].index < shots.count; i++) {
        const struct expected_shot *want = &h->shot[i];
        const struct ovc_shot *got = &shots.shot[want->index];

        expect_equal(h->name, "shot x", got->x, want->x);
        expect_equal(h->name, "shot y", got->y, want->y);
        expect_equal(h->name, "shot width", got->width, want->width);
        expect_equal(h->name, "shot height", got->height, want->height);
        expect_equal(h->name, "shot type", got->type, want->type);
        expect_equal(h->name, "shot dose", got->dose, DOSE);
        expect_equal(h->name, "first marker", got->first, want->first);
        expect_equal(h->name, "last marker", got->last, want->last);
    }
    ovc_shot_list_free(&shots);
}

/* SHOT WORD LAYOUT */
static void check_packing(void)
{
    struct ovc_shot shot = { -2, 0x123456, 0xBEEF, 0x0102, 9, 0xA5, 1, 0 };
    uint32_t word[3];
    int32_t coef[OVC_COEFFICIENTS] = { 0 };
    uint32_t row[16];

    /* x = 0xFFFFFE in 23:0, y = 0x123456 in 47:24, width in 63:48,
       height in 79:64, type in 83:80, dose in 91:84, first in 92. */
    ovc_shot_pack(&shot, word);
    expect_equal("packing", "shot word 0", word[0], 0x56FFFFFE);
    expect_equal("packing", "shot word 1", word[1], 0xBEEF1234);
    expect_equal("packing", "shot word 2", word[2], 0x1A590102);

    /* c[1] = -1 fills row bits 47:24, c[19] = 0x800000 sets bit 479. */
    coef[1] = -1;
    coef[19] = -(1 << 23);
    ovc_coef_pack(coef, row);
    expect_equal("packing", "coefficient word 0", row[0], 0xFF000000);
    expect_equal("packing", "coefficient word 1", row[1], 0x0000FFFF);
    expect_equal("packing", "coefficient word 14", row[14], 0x80000000);
    expect_equal("packing", "coefficient word 15", row[15], 0);
}

/* TOLERANCE OF RANDOM FIGURES */
static uint64_t random_state = 0x6F76632D73656C66ULL;

static uint64_t next_random(void)
{
    uint64_t z = (random_state += 0x9E3779B97F4A7C15ULL);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

static int64_t random_range(int64_t low, int64_t high)
{
    return low + (int64_t)(next_random() % (uint64_t)(high - low + 1));
}

static void random_coefficients(int32_t coef[OVC_COEFFICIENTS])
{
    int kind = (int)random_range(0, 3);
    int i;

    memset(coef, 0, OVC_COEFFICIENTS * sizeof(coef[0]));
    if (kind == 0)
        return;
    if (kind == 1) {
        int32_t angle = (int32_t)random_range(-600000, 600000);

        coef[2] = -angle;
        coef[11] = angle;
        return;
    }
    for (i = 0; i < OVC_COEFFICIENTS; i++) {
        int magnitude = kind == 2 ? 16 : 20;

        coef[i] = (int32_t)random_range(-(1 << magnitude), 1 << magnitude);
    }
}

static void random_figure(struct ovc_figure *figure)
{
    static const int64_t sizes[] = { 4, 64, 1000, 8000, 20000 };
    int64_t size = sizes[random_range(0, 4)];
    int64_t height = random_range(1, size);
    int64_t width = random_range(0, size);
    int64_t left_run = random_range(-height, height);
    int64_t right_run = random_range(-height, height);
    int64_t xmin;
    int64_t base;

    switch (random_range(0, 3)) {
    case 0:
        left_run = 0;
        right_run = 0;
        break;
    case 1:
        left_run = height * (random_range(0, 2) - 1);
        right_run = height * (random_range(0, 2) - 1);
        break;
    default:
        break;
    }
    if (width + right_run - left_run < 0)
        right_run = left_run - width;
    if (right_run < -height || right_run > height) {
        left_run = 0;
        right_run = 0;
    }

    memset(figure, 0, sizeof(*figure));
    xmin = left_run < 0 ? left_run : 0;
    base = random_range(-xmin, 65535 - width - (right_run > 0 ? right_run : 0));
    if (base < -xmin)
        base = -xmin;
    figure->y_bottom = (uint32_t)random_range(0, 65535 - height);
    figure->y_top = figure->y_bottom + (uint32_t)height;
    figure->x_bottom_left = (uint32_t)base;
    figure->x_bottom_right = (uint32_t)(base + width);
    figure->x_top_left = (uint32_t)(base + left_run);
    figure->x_top_right = (uint32_t)(base + width + right_run);
    figure->dose = (uint32_t)random_range(0, 255);
}

static int check_random_tolerance(int figures)
{
    static const uint32_t tolerances[] = { 1, 2, 8, 64, 1023 };
    struct ovc_check total;
    struct ovc_shot_list shots = { NULL, 0, 0 };
    long missed = 0;
    int n;

    memset(&total, 0, sizeof(total));
    for (n = 0; n < figures; n++) {
        struct ovc_config config;
        struct ovc_subfield entry;
        struct ovc_figure figure;
        struct ovc_result result;
        struct ovc_check ignored;
        int32_t coef[OVC_COEFFICIENTS];
        uint32_t word[4];

        config.tolerance = tolerances[random_range(0, 4)];
        config.centre_x = (uint32_t)random_range(0x70000, 0x90000);
        config.centre_y = (uint32_t)random_range(0x70000, 0x90000);
        entry.origin_x = (uint32_t)random_range(0, 0xF0000);
        entry.origin_y = (uint32_t)random_range(0, 0xF0000);
        entry.set = 0;
        random_coefficients(coef);
        random_figure(&figure);
        ovc_figure_pack(&figure, word);

        shots.count = 0;
        ovc_model_figure(word, &entry, coef, &config, &result, &shots);
        if (result.outcome != OVC_SHOTS || shots.count > 20000)
            continue;
        if (ovc_check_figure(&result, shots.shot, shots.count, config.tolerance, (uint64_t)n, &total, NULL)) {
            missed++;
            printf("figure %d: t %u, %s mode, vertices (%lld, %lld) (%lld, %lld) (%lld, %lld) (%lld, %lld), %zu shots\n",
                   n, config.tolerance, result.mode == OVC_ROW_MODE ? "row" : "grid",
                   (long long)result.x[0], (long long)result.y[0], (long long)result.x[1], (long long)result.y[1],
                   (long long)result.x[2], (long long)result.y[2], (long long)result.x[3], (long long)result.y[3],
                   shots.count);
            memset(&ignored, 0, sizeof(ignored));
            ovc_check_figure(&result, shots.shot, shots.count, config.tolerance, (uint64_t)n, &ignored, stdout);
        }
    }
    ovc_shot_list_free(&shots);

    printf("random figures: %ld with shots, %ld shots, %ld figures missed\n", total.figures, total.shots, missed);
    printf("shot corners beyond t + 1: %ld in distance (worst by %.1f steps), %ld per axis (worst by %.1f)\n",
           total.beyond_distance, total.worst_distance, total.beyond_axis, total.worst_axis);
    printf("inner points: %ld uncovered, %ld under two shots\n", total.uncovered, total.overlapped);
    checks++;
    if (missed)
        failures++;
    return 0;
}

int main(int argc, char **argv)
{
    size_t i;

    if (argc > 2 && strcmp(argv[1], "random") == 0) {
        check_random_tolerance(atoi(argv[2]));
    } else {
        for (i = 0; i < sizeof(hand_cases) / sizeof(hand_cases[0]); i++)
            run_hand_case(&hand_cases[i]);
        check_packing();
    }

    printf("%d passed, %d failed\n", checks - failures, failures);
    return failures ? 1 : 0;
}
