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
    },
    /* Order of the checks. A flat figure whose top is offset, and a figure
       of zero-width edges whose sides run 270 nm over 100, have zero area
       before their sides are looked at. An inverted edge is an error even
       at zero height. */
    {
        "flat and offset", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 100, 100, 0, 500, 200, 900, 0, DOSE, 0, 0, 0, 0 },
        OVC_ZERO_AREA, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    {
        "zero width, flat sides", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 100, 30, 30, 300, 300, 0, DOSE, 0, 0, 0, 0 },
        OVC_ZERO_AREA, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    {
        "inverted at zero height", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 100, 100, 50, 40, 50, 60, 0, DOSE, 0, 0, 0, 0 },
        OVC_FORMAT_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    /* Outside the field a flat side is still a format error and zero area
       still no error, because both are checked before the range. */
    {
        "flat side outside", { 8, CENTRE, CENTRE }, { 0xF0002, CENTRE, 0 }, { 0 },
        { 0, 100, 65000, 65535, 65300, 65535, 0, DOSE, 0, 0, 0, 0 },
        OVC_FORMAT_ERROR, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    {
        "zero area outside", { 8, CENTRE, CENTRE }, { 0xF0002, CENTRE, 0 }, { 0 },
        { 0, 0, 65000, 65535, 65000, 65535, 0, DOSE, 0, 0, 0, 0 },
        OVC_ZERO_AREA, { 0 }, { 0 }, 0, 0, { { 0 } }
    },
    /* Uncrossed grid row. c[11] = 2^22 gives corr_y = floor((u + 2) / 4),
       so BL (0, 0), BR u = 64 (2048, 16), TL u = 32 (1024, 1032) and
       TR u = 96 (3072, 1048). dyb = dyt = 16 > 8: grid mode, scan left to
       right. devl = devr = 1024, h = floor(8 * 1032 / 1024) = 8,
       w = 8 * 2048 / 16 = 1024. Rows from 0 to 1048, 131 of them. Rows 0
       and 1 are crossed by the bottom (ya < 16), rows 129 and 130 by the
       top (yb > 1032).
       Row 0: L = 0, R = 2048 + fdiv(-16384, 1032) = 2032. Cell at 0 gives
       (0, 0, 1024, 8). Cell at 1024: B = 8, empty.
       Row 1: L = fdiv(8192, 1032) = 7, R = 2040. Cells at 7, B = 0 and
       T = 1032 + fdiv(-16272, 2048) = 1024, and at 1031, B = 8: (7, 8,
       1024, 8) and (1031, 8, 1009, 8).
       Row 2: L = 15, R = 2048, one cell (15, 16, 2033, 8).
       Row 128, ya = 1024: L = 1016, R = 2048 + 1000 = 3048. The top line
       would give T(1016) = 1032 + fdiv(-128, 2048) = 1031 and a one-step
       gap, but the row is uncrossed: (1016, 1024, 2032, 8).
       Row 129: L = 1024, R = 3056. Cell at 1024 has T = 1032, empty. Cell
       at 2048: B = 16, T = 1040, (2048, 1032, 1008, 8).
       Row 130: L = 1031, R = 3064. Cells at 1031 (T = 1032) and at 2055
       (T = 1040) are empty, so the final cell is empty: end marker.
       1 + 2 + 127 + 1 shots and the marker. */
    {
        "uncrossed grid row", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 },
        { 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1 << 22 },
        { 0, 128, 0, 256, 128, 384, 0, DOSE, 0, 0, 0, 0 },
        OVC_SHOTS, { 0, 2048, 1024, 3072 }, { 0, 16, 1032, 1048 },
        132, 7,
        {
            { 0, 0, 0, 1024, 8, 0, 1, 0 },
            { 1, 7, 8, 1024, 8, 0, 0, 0 },
            { 2, 1031, 8, 1009, 8, 0, 0, 0 },
            { 3, 15, 16, 2033, 8, 0, 0, 0 },
            { 129, 1016, 1024, 2032, 8, 0, 0, 0 },
            { 130, 2048, 1032, 1008, 8, 0, 0, 0 },
            { 131, 0, 0, 0, 0, 15, 0, 1 }
        }
    },
    /* Row mode, both widths zero. Vertices (8000, 0) twice, (8000, 8000),
       (8040, 8000). Right side s = 0, dev = 40, h = 8 * 8000 / 40 = 1600.
       Row 0: L = R = 8000 and both sides vertical, so both widths are zero
       and cell (0, 0) is empty: no shot has the first marker. Row k:
       R = 8000 + fdiv(40 * 1600k, 8000) = 8000 + 8k. */
    {
        "both widths zero", { 8, CENTRE, CENTRE }, { CENTRE, CENTRE, 0 }, { 0 },
        { 0, 1000, 1000, 1000, 1000, 1005, 0, DOSE, 0, 0, 0, 0 },
        OVC_SHOTS, { 8000, 8000, 8000, 8040 }, { 0, 0, 8000, 8000 },
        4, 4,
        {
            { 0, 8000, 1600, 8, 1600, 0, 0, 0 },
            { 1, 8000, 3200, 16, 1600, 0, 0, 0 },
            { 2, 8000, 4800, 24, 1600, 0, 0, 0 },
            { 3, 8000, 6400, 32, 1600, 0, 0, 1 }
        }
    }
};

static void expect_shots(const char *name, const struct ovc_shot_list *shots,
                         const struct expected_shot *shot, size_t listed)
{
    size_t i;

    for (i = 0; i < listed && shot[i].index < shots->count; i++) {
        const struct expected_shot *want = &shot[i];
        const struct ovc_shot *got = &shots->shot[want->index];

        expect_equal(name, "shot x", got->x, want->x);
        expect_equal(name, "shot y", got->y, want->y);
        expect_equal(name, "shot width", got->width, want->width);
        expect_equal(name, "shot height", got->height, want->height);
        expect_equal(name, "shot type", got->type, want->type);
        expect_equal(name, "shot dose", got->dose, want->type == OVC_TYPE_END ? 0 : DOSE);
        expect_equal(name, "first marker", got->first, want->first);
        expect_equal(name, "last marker", got->last, want->last);
    }
}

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
    expect_shots(h->name, &shots, h->shot, h->listed);
    ovc_shot_list_free(&shots);
}

/* HAND-WORKED CUTS OF CORRECTED VERTICES */
struct cut_case {
    const char *name;
    uint32_t tolerance;
    int64_t x[4], y[4];
    enum ovc_outcome outcome;
    size_t shots;
    size_t listed;
    struct expected_shot shot[4];
};

static const struct cut_case cut_cases[] = {
    /* Row mode, bottom width negative. BL (1000, 0), BR (1004, 6),
       TL (0, 1000), TR (2010, 1006). Both edges snap, span 2010. Left
       s = -1, dev = 0. Right s = +1, dev = 6, h = 8 * 1000 / 6 = 1333, one
       row from 0 to 1000. L(0) = 1000, R(0) = 1004 - 6 + fdiv(-36, 1000)
       = 997: the bottom width is -3, the only cell is empty, and the figure
       gives an end marker alone. */
    {
        "negative bottom width", 8, { 1000, 1004, 0, 2010 }, { 0, 6, 1000, 1006 },
        OVC_SHOTS, 1, 1, { { 0, 0, 0, 0, 0, 15, 0, 1 } }
    },
    /* Row mode, apex cut to nothing. BL (0, 0), BR (36, 0), apex (17, 33).
       Left s = +1, dev = -16, hl = floor(8 * 33 / 16) = 16. Right s = -1,
       dev = 14, hr = 18. h = 16, rows at 0, 16 and 32.
       Row 0: width 36, top width 36 - 2 * 16 = 4: (0, 0, 36, 16).
       Row 1: L = 16 + fdiv(-256, 33) = 8, R = 20 + fdiv(224, 33) = 26,
       width 18, top width -14: height cut to 9, (8, 16, 18, 9).
       Row 2: L = 32 - 16 = 16, R = 4 + 13 = 17, width 1, top width -1:
       height cut to floor(1 / 2) = 0, empty, so an end marker closes the
       figure. Type 1 | 2 << 2 = 9. */
    {
        "apex cut to nothing", 8, { 0, 36, 17, 17 }, { 0, 0, 33, 33 },
        OVC_SHOTS, 3, 3,
        {
            { 0, 0, 0, 36, 16, 9, 1, 0 },
            { 1, 8, 16, 18, 9, 9, 0, 0 },
            { 2, 0, 0, 0, 0, 15, 0, 1 }
        }
    },
    /* WB = 5 - 10 < 0: folded */
    {
        "folded", 8, { 10, 5, 0, 20 }, { 0, 0, 100, 100 },
        OVC_FOLDED, 0, 0, { { 0 } }
    }
};

static void run_cut_case(const struct cut_case *h)
{
    struct ovc_shot_list shots = { NULL, 0, 0 };
    struct ovc_result result;

    ovc_refracture(h->x, h->y, h->tolerance, DOSE, &result, &shots);
    expect_equal(h->name, "outcome", result.outcome, h->outcome);
    expect_equal(h->name, "shot count", (long long)shots.count, (long long)h->shots);
    expect_shots(h->name, &shots, h->shot, h->listed);
    ovc_shot_list_free(&shots);
}

/* TOLERANCE CHECK ON CHANGED SHOTS
   Shots of hand-worked figures pass the check as the model writes them.
   Each change must be caught, except where it stays within t + 1. */
enum change {
    CHANGE_NONE,
    CHANGE_WIDER,                     /* right side moved out */
    CHANGE_LOWER,                     /* bottom moved down, top kept */
    CHANGE_SHORTER,                   /* top moved down, a gap under the next row */
    CHANGE_TWICE,                     /* shot written twice */
    CHANGE_MISSING                    /* shot left out */
};

static void check_changed(const char *name, size_t hand_index, size_t victim, enum change change,
                          uint32_t amount, int want_miss)
{
    const struct hand_case *h = &hand_cases[hand_index];
    struct ovc_shot_list shots = { NULL, 0, 0 };
    struct ovc_result result;
    struct ovc_check total;
    struct ovc_shot *shot;
    size_t count;
    uint32_t word[4];
    int miss;

    ovc_figure_pack(&h->figure, word);
    ovc_model_figure(word, &h->entry, h->coef, &h->config, &result, &shots);
    shot = calloc(shots.count + 1, sizeof(*shot));
    if (!shot) {
        printf("FAIL %s: out of memory\n", name);
        exit(2);
    }
    memcpy(shot, shots.shot, shots.count * sizeof(*shot));
    count = shots.count;

    switch (change) {
    case CHANGE_NONE:
        break;
    case CHANGE_WIDER:
        shot[victim].width += amount;
        break;
    case CHANGE_LOWER:
        shot[victim].y -= (int32_t)amount;
        shot[victim].height += amount;
        break;
    case CHANGE_SHORTER:
        shot[victim].height -= amount;
        break;
    case CHANGE_TWICE:
        shot[count++] = shot[victim];
        break;
    case CHANGE_MISSING:
        memmove(&shot[victim], &shot[victim + 1], (count - victim - 1) * sizeof(*shot));
        count--;
        break;
    }

    memset(&total, 0, sizeof(total));
    miss = ovc_check_figure(&result, shot, count, h->config.tolerance, 1, &total, NULL);
    expect_equal(name, "tolerance miss", miss, want_miss);
    free(shot);
    ovc_shot_list_free(&shots);
}

static size_t hand_case_index(const char *name)
{
    size_t i;

    for (i = 0; i < sizeof(hand_cases) / sizeof(hand_cases[0]); i++)
        if (strcmp(hand_cases[i].name, name) == 0)
            return i;
    printf("FAIL no hand case named %s\n", name);
    exit(2);
}

static void check_tolerance_check(void)
{
    size_t rectangle = hand_case_index("rectangle");
    size_t row = hand_case_index("row cut");
    size_t grid = hand_case_index("grid cut");

    /* t = 8, so a shot edge may stand 9 steps off its line */
    check_changed("rectangle as written", rectangle, 0, CHANGE_NONE, 0, 0);
    check_changed("rectangle 9 wider", rectangle, 0, CHANGE_WIDER, 9, 0);
    check_changed("rectangle 10 wider", rectangle, 0, CHANGE_WIDER, 10, 1);
    check_changed("rectangle 9 lower", rectangle, 0, CHANGE_LOWER, 9, 0);
    check_changed("rectangle 10 lower", rectangle, 0, CHANGE_LOWER, 10, 1);
    check_changed("row cut as written", row, 0, CHANGE_NONE, 0, 0);
    check_changed("row cut, a row wider", row, 50, CHANGE_WIDER, 10, 1);
    check_changed("row cut, a row shorter", row, 50, CHANGE_SHORTER, 1, 1);
    check_changed("row cut, a row twice", row, 50, CHANGE_TWICE, 0, 1);
    check_changed("row cut, a row missing", row, 50, CHANGE_MISSING, 0, 1);
    check_changed("grid cut as written", grid, 0, CHANGE_NONE, 0, 0);
    check_changed("grid cut, a column wider", grid, 7, CHANGE_WIDER, 10, 1);
    check_changed("grid cut, a column twice", grid, 7, CHANGE_TWICE, 0, 1);
    check_changed("grid cut, a column missing", grid, 7, CHANGE_MISSING, 0, 1);
    check_changed("grid cut, a column lower", grid, 7, CHANGE_LOWER, 10, 1);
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

/* INTERRUPTS
   The pattern gives the shot handshake at each clk_core edge from edge 0:
   '.' no shot, 't' a shot taken, 's' a shot held back. clk_axi rises at the
   even edges in phase 0 and at the odd ones in phase 1. A reset acts at its
   edge after the edge's own update; 0 is none. */
struct register_write {
    int edge;
    uint32_t address;
    uint32_t data;
    uint32_t strobe;
};

struct interrupt_case {
    const char *name;
    const char *pattern;
    int phase;
    struct register_write write[4];
    size_t writes;
    int core_reset;
    int axi_reset;
    int seen;                    /* clk_axi edges that took the stall flag high */
    uint32_t status;
    uint32_t enable;
    int irq;
    int irq_rise;                /* edge, or -1 */
};

#define STATUS OVC_REG_IRQ_STATUS
#define ENABLE OVC_REG_IRQ_ENABLE

static const struct interrupt_case interrupt_cases[] = {
    { "no stall", "tt.t.tt.", 0, { { 0 } }, 0, 0, 0, 0, 0, 0, 0, -1 },
    { "one-cycle stall, phase 0", "ttst.....", 0, { { 0 } }, 0, 0, 0, 1, 8, 0, 0, -1 },
    { "one-cycle stall, phase 1", "ttst.....", 1, { { 0 } }, 0, 0, 0, 1, 8, 0, 0, -1 },
    { "one-cycle stall a cycle later", "tttst.....", 0, { { 0 } }, 0, 0, 0, 1, 8, 0, 0, -1 },
    { "five-cycle stall, phase 0", "tssssst.....", 0, { { 0 } }, 0, 0, 0, 3, 8, 0, 0, -1 },
    { "five-cycle stall, phase 1", "tssssst.....", 1, { { 0 } }, 0, 0, 0, 3, 8, 0, 0, -1 },

    /* Stall at edge 1: the flag is taken at edges 2 and 3 */
    { "clear one edge after a stall", "tst......", 0,
      { { 2, STATUS, 8, 1 } }, 1, 0, 0, 1, 8, 0, 0, -1 },
    { "clear two edges after a stall", "tst......", 1,
      { { 3, STATUS, 8, 1 } }, 1, 0, 0, 1, 8, 0, 0, -1 },
    { "clear four edges after a stall", "tst......", 1,
      { { 3, STATUS, 8, 1 }, { 5, STATUS, 8, 1 } }, 2, 0, 0, 1, 0, 0, 0, -1 },
    { "clear through a long stall", "tssssst.....", 0,
      { { 2, STATUS, 0xFFFFFFFF, 1 }, { 4, STATUS, 8, 1 }, { 6, STATUS, 8, 1 } }, 3, 0, 0, 3, 8, 0, 0, -1 },
    { "clear after a long stall", "tssssst.....", 0,
      { { 2, STATUS, 8, 1 }, { 4, STATUS, 8, 1 }, { 6, STATUS, 8, 1 }, { 8, STATUS, 8, 1 } }, 4,
      0, 0, 3, 0, 0, 0, -1 },
    { "clear without the low byte", "tst......", 0,
      { { 4, STATUS, 8, 0xE } }, 1, 0, 0, 1, 8, 0, 0, -1 },

    /* irq rises at the edge that sets the bit */
    { "stall enabled", "tst......", 0,
      { { 0, ENABLE, 8, 1 } }, 1, 0, 0, 1, 8, 8, 1, 2 },
    { "stall masked", "tst......", 0,
      { { 0, ENABLE, 7, 1 } }, 1, 0, 0, 1, 8, 7, 0, -1 },
    { "enable after a stall", "tst......", 1,
      { { 5, ENABLE, 0xFFFFFFFF, 0xF } }, 1, 0, 0, 1, 8, 0xF, 1, 5 },
    { "irq cleared with the bit", "tst......", 0,
      { { 0, ENABLE, 8, 1 }, { 6, STATUS, 8, 1 } }, 2, 0, 0, 1, 0, 8, 0, 2 },

    /* Resets */
    { "stall seen before a core reset", "ts.......", 0, { { 0 } }, 0, 2, 0, 1, 8, 0, 0, -1 },
    { "stall lost in a core reset", "ts.......", 1, { { 0 } }, 0, 2, 0, 0, 0, 0, 0, -1 },
    { "AXI reset after a stall", "tst......", 0,
      { { 0, ENABLE, 8, 1 } }, 1, 0, 4, 1, 0, 0, 0, 2 }
};

static void run_interrupt_case(const struct interrupt_case *h)
{
    struct ovc_interrupts state;
    size_t length = strlen(h->pattern);
    int seen = 0;
    int irq_rise = -1;
    int edge;
    size_t i;

    ovc_interrupts_reset_core(&state);
    ovc_interrupts_reset_axi(&state);

    for (edge = 0; (size_t)edge < length; edge++) {
        struct ovc_core_edge in;
        int irq_before = state.irq;

        memset(&in, 0, sizeof(in));
        in.axi_edge = (edge & 1) == h->phase;
        in.shot_valid = h->pattern[edge] != '.';
        in.shot_ready = h->pattern[edge] == 't';
        for (i = 0; i < h->writes; i++) {
            if (h->write[i].edge == edge) {
                in.write = 1;
                in.address = h->write[i].address;
                in.data = h->write[i].data;
                in.strobe = h->write[i].strobe;
            }
        }
        seen += in.axi_edge && state.stall_flag;

        ovc_interrupts_edge(&state, &in);
        if (h->core_reset && edge == h->core_reset)
            ovc_interrupts_reset_core(&state);
        if (h->axi_reset && edge == h->axi_reset)
            ovc_interrupts_reset_axi(&state);
        if (state.irq && !irq_before && irq_rise < 0)
            irq_rise = edge;
    }

    expect_equal(h->name, "edges that saw the stall", seen, h->seen);
    expect_equal(h->name, "IRQ_STATUS", state.status, h->status);
    expect_equal(h->name, "IRQ_ENABLE", state.enable, h->enable);
    expect_equal(h->name, "irq", state.irq, h->irq);
    expect_equal(h->name, "irq rise", irq_rise, h->irq_rise);
}

static void check_id(void)
{
    expect_equal("ID", "bits 31:8", OVC_ID >> 8, 0x4F5643);
    expect_equal("ID", "base revision", (OVC_ID >> 4) & 0xF, 3);
    expect_equal("ID", "metal revision", OVC_ID & 0xF, 0);
}

/* TOLERANCE OF RANDOM FIGURES */
#define SWEEP_SHOT_LIMIT 2000000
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
    long missed_fast_side = 0;
    long skipped = 0;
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
        if (result.outcome != OVC_SHOTS)
            continue;
        if (shots.count > SWEEP_SHOT_LIMIT) {
            skipped++;
            continue;
        }
        if (ovc_check_figure(&result, shots.shot, shots.count, config.tolerance, (uint64_t)n, &total, NULL)) {
            int64_t t = config.tolerance;

            /* A grid-mode side that runs more than t in x per step of y
               moves by more than t within a row of one step */
            missed++;
            if (result.mode == OVC_GRID_MODE
                && (llabs(result.x[2] - result.x[0]) > t * (result.y[2] - result.y[0])
                    || llabs(result.x[3] - result.x[1]) > t * (result.y[3] - result.y[1])))
                missed_fast_side++;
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

    printf("random figures: %ld with shots, %ld shots, %ld figures missed, %ld of them in grid mode "
           "with a side that runs more than t in x per step of y\n",
           total.figures, total.shots, missed, missed_fast_side);
    printf("figures of more than %d shots, not checked: %ld\n", SWEEP_SHOT_LIMIT, skipped);
    printf("exposed pieces off the outline: %ld sides, %ld bottoms or tops (worst %.4f steps beyond t + 1)\n",
           total.side_misses, total.edge_misses, total.worst_excess);
    printf("overlapping pairs: %ld; inner points: %ld tried, %ld uncovered\n",
           total.overlaps, total.samples, total.uncovered);
    checks++;
    if (missed)
        failures++;
    return 0;
}

int main(int argc, char **argv)
{
    size_t i;

    if (argc > 2 && strcmp(argv[1], "random") == 0) {
        if (argc > 3)
            random_state = strtoull(argv[3], NULL, 0);
        check_random_tolerance(atoi(argv[2]));
    } else {
        for (i = 0; i < sizeof(hand_cases) / sizeof(hand_cases[0]); i++)
            run_hand_case(&hand_cases[i]);
        for (i = 0; i < sizeof(cut_cases) / sizeof(cut_cases[0]); i++)
            run_cut_case(&cut_cases[i]);
        check_tolerance_check();
        check_packing();
        for (i = 0; i < sizeof(interrupt_cases) / sizeof(interrupt_cases[0]); i++)
            run_interrupt_case(&interrupt_cases[i]);
        check_id();
    }

    printf("%d passed, %d failed\n", checks - failures, failures);
    return failures ? 1 : 0;
}
