#include <math.h>
#include <string.h>

#include "ovc_check.h"

#define SAMPLES 200

struct point {
    double x, y;
};

/* GEOMETRY */
static double cross(struct point o, struct point a, struct point b)
{
    return (a.x - o.x) * (b.y - o.y) - (a.y - o.y) * (b.x - o.x);
}

static double segment_distance(struct point p, struct point a, struct point b)
{
    double dx = b.x - a.x;
    double dy = b.y - a.y;
    double length = dx * dx + dy * dy;
    double s = length > 0 ? ((p.x - a.x) * dx + (p.y - a.y) * dy) / length : 0;

    if (s < 0)
        s = 0;
    if (s > 1)
        s = 1;
    dx = a.x + s * dx - p.x;
    dy = a.y + s * dy - p.y;
    return sqrt(dx * dx + dy * dy);
}

static int inside_polygon(struct point p, const struct point *polygon)
{
    int inside = 0;
    int i;

    for (i = 0; i < 4; i++) {
        struct point a = polygon[i];
        struct point b = polygon[(i + 1) % 4];

        if ((a.y > p.y) != (b.y > p.y)
            && p.x < a.x + (p.y - a.y) * (b.x - a.x) / (b.y - a.y))
            inside = !inside;
    }
    return inside;
}

static double outline_distance(struct point p, const struct point *polygon)
{
    double best = INFINITY;
    int i;

    for (i = 0; i < 4; i++)
        best = fmin(best, segment_distance(p, polygon[i], polygon[(i + 1) % 4]));
    return best;
}

static int segments_meet(struct point a, struct point b, struct point c, struct point d)
{
    return cross(a, b, c) * cross(a, b, d) <= 0 && cross(c, d, a) * cross(c, d, b) <= 0;
}

/* True when the square of half-side reach around p meets the polygon */
static int within_square(struct point p, double reach, const struct point *polygon)
{
    struct point square[4];
    int i;
    int j;

    for (i = 0; i < 4; i++)
        if (fabs(polygon[i].x - p.x) <= reach && fabs(polygon[i].y - p.y) <= reach)
            return 1;
    square[0].x = p.x - reach;
    square[0].y = p.y - reach;
    square[1].x = p.x + reach;
    square[1].y = p.y - reach;
    square[2].x = p.x + reach;
    square[2].y = p.y + reach;
    square[3].x = p.x - reach;
    square[3].y = p.y + reach;
    for (i = 0; i < 4; i++)
        if (inside_polygon(square[i], polygon))
            return 1;
    for (i = 0; i < 4; i++)
        for (j = 0; j < 4; j++)
            if (segments_meet(polygon[i], polygon[(i + 1) % 4], square[j], square[(j + 1) % 4]))
                return 1;
    return 0;
}

static double axis_distance(struct point p, double upper, const struct point *polygon)
{
    double lower = 0;
    int i;

    for (i = 0; i < 40; i++) {
        double middle = 0.5 * (lower + upper);

        if (within_square(p, middle, polygon))
            upper = middle;
        else
            lower = middle;
    }
    return upper;
}

/* SHOTS */
static int side_factor(uint32_t code)
{
    if (code == 1)
        return 1;
    if (code == 2)
        return -1;
    return 0;
}

static int shot_contains(const struct ovc_shot *shot, struct point p)
{
    double rise = p.y - shot->y;
    double left = shot->x + side_factor(shot->type & 3) * rise;
    double right = shot->x + (double)shot->width + side_factor(shot->type >> 2) * rise;

    return p.y >= shot->y && p.y < shot->y + (double)shot->height && p.x >= left && p.x < right;
}

static uint64_t next_sample(uint64_t *state)
{
    uint64_t z = (*state += 0x9E3779B97F4A7C15ULL);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

int ovc_check_figure(const struct ovc_result *result, const struct ovc_shot *shot, size_t count,
                     uint32_t tolerance, uint64_t seed, struct ovc_check *total, FILE *report)
{
    struct point polygon[4];
    double reach = (double)tolerance + 1.0;
    double xmin, xmax, ymin, ymax;
    int miss = 0;
    size_t i;
    int corner;
    int sample;

    /* Polygon in outline order: BL, BR, TR, TL */
    polygon[0].x = (double)result->x[0];
    polygon[0].y = (double)result->y[0];
    polygon[1].x = (double)result->x[1];
    polygon[1].y = (double)result->y[1];
    polygon[2].x = (double)result->x[3];
    polygon[2].y = (double)result->y[3];
    polygon[3].x = (double)result->x[2];
    polygon[3].y = (double)result->y[2];
    total->figures++;

    /* Shot corners */
    for (i = 0; i < count; i++) {
        struct point p[4];

        if (shot[i].type == OVC_TYPE_END)
            continue;
        total->shots++;
        p[0].x = shot[i].x;
        p[0].y = shot[i].y;
        p[1].x = shot[i].x + (double)shot[i].width;
        p[1].y = shot[i].y;
        p[2].x = p[1].x + side_factor(shot[i].type >> 2) * (double)shot[i].height;
        p[2].y = shot[i].y + (double)shot[i].height;
        p[3].x = shot[i].x + side_factor(shot[i].type & 3) * (double)shot[i].height;
        p[3].y = p[2].y;
        for (corner = 0; corner < 4; corner++) {
            double distance;
            double axis;

            if (inside_polygon(p[corner], polygon))
                continue;
            distance = outline_distance(p[corner], polygon);
            if (distance <= reach)
                continue;
            axis = axis_distance(p[corner], distance, polygon);
            total->beyond_distance++;
            total->worst_distance = fmax(total->worst_distance, distance - reach);
            if (axis > reach) {
                total->beyond_axis++;
                total->worst_axis = fmax(total->worst_axis, axis - reach);
            }
            miss = 1;
            if (report)
                fprintf(report, "  shot %zu corner (%.0f, %.0f): %.1f steps from the polygon, %.1f per axis\n",
                        i, p[corner].x, p[corner].y, distance, axis);
        }
    }

    /* Inner points */
    xmin = xmax = polygon[0].x;
    ymin = ymax = polygon[0].y;
    for (corner = 1; corner < 4; corner++) {
        xmin = fmin(xmin, polygon[corner].x);
        xmax = fmax(xmax, polygon[corner].x);
        ymin = fmin(ymin, polygon[corner].y);
        ymax = fmax(ymax, polygon[corner].y);
    }
    for (sample = 0; sample < SAMPLES; sample++) {
        struct point p;
        int covering = 0;

        p.x = xmin + (double)(next_sample(&seed) % 1000000) / 1000000.0 * (xmax - xmin);
        p.y = ymin + (double)(next_sample(&seed) % 1000000) / 1000000.0 * (ymax - ymin);
        if (!inside_polygon(p, polygon) || outline_distance(p, polygon) <= reach)
            continue;
        for (i = 0; i < count; i++)
            if (shot[i].type != OVC_TYPE_END && shot_contains(&shot[i], p))
                covering++;
        if (covering == 0)
            total->uncovered++;
        if (covering > 1)
            total->overlapped++;
        if (covering != 1) {
            miss = 1;
            if (report)
                fprintf(report, "  point (%.2f, %.2f) under %d shots\n", p.x, p.y, covering);
        }
    }
    return miss;
}
