#include <math.h>
#include <stdlib.h>
#include <string.h>

#include "ovc_check.h"

#define SAMPLES 256
#define MAX_BUCKETS 4096
#define SLACK 1e-6                    /* floating-point slack, steps */

/* SHOT GEOMETRY */
struct trapezoid {
    double y, top;
    double x, width;
    int left, right;                  /* side slopes in x per step of y */
};

static int side_factor(uint32_t code)
{
    if (code == 1)
        return 1;
    if (code == 2)
        return -1;
    return 0;
}

static double left_at(const struct trapezoid *s, double y)
{
    return s->x + s->left * (y - s->y);
}

static double right_at(const struct trapezoid *s, double y)
{
    return s->x + s->width + s->right * (y - s->y);
}

static int trapezoid_contains(const struct trapezoid *s, double x, double y)
{
    return y >= s->y && y < s->top && x >= left_at(s, y) && x < right_at(s, y);
}

/* INTERVALS */
struct span {
    double low, high;
};

/* Room for one more span than the covers subtracted from it */
struct span_list {
    struct span *span;
    int count;
};

static struct span empty_span(void)
{
    struct span s = { 1.0, 0.0 };

    return s;
}

static struct span meet(struct span a, struct span b)
{
    struct span s;

    s.low = fmax(a.low, b.low);
    s.high = fmin(a.high, b.high);
    return s;
}

/* Values of s in within for which low <= a + b*s <= high */
static struct span solve_linear(double a, double b, double low, double high, struct span within)
{
    struct span s;

    if (b == 0) {
        if (a >= low - SLACK && a <= high + SLACK)
            return within;
        return empty_span();
    }
    s.low = (low - a) / b;
    s.high = (high - a) / b;
    if (b < 0) {
        double swap = s.low;

        s.low = s.high;
        s.high = swap;
    }
    s.low -= SLACK;
    s.high += SLACK;
    return meet(s, within);
}

/* Values of s in within for which a + b*s > 0, or >= 0 when closed. A
   function that is zero throughout counts only when closed. */
static struct span solve_positive(double a, double b, int closed, struct span within)
{
    struct span s = within;

    if (b == 0) {
        if (a > 0 || (closed && a == 0))
            return within;
        return empty_span();
    }
    if (b > 0)
        s.low = fmax(s.low, -a / b);
    else
        s.high = fmin(s.high, -a / b);
    return s;
}

static int compare_spans(const void *a, const void *b)
{
    const struct span *x = a;
    const struct span *y = b;

    return (x->low > y->low) - (x->low < y->low);
}

/* Parts of whole that no span of cover meets, longer than the slack */
static void subtract_spans(struct span whole, struct span *cover, int count, struct span_list *rest)
{
    double from = whole.low;
    int i;

    rest->count = 0;
    qsort(cover, (size_t)count, sizeof(*cover), compare_spans);
    for (i = 0; i < count && from < whole.high; i++) {
        if (cover[i].high <= cover[i].low)
            continue;
        if (cover[i].low > from + SLACK) {
            rest->span[rest->count].low = from;
            rest->span[rest->count++].high = fmin(cover[i].low, whole.high);
        }
        from = fmax(from, cover[i].high);
    }
    if (whole.high > from + SLACK) {
        rest->span[rest->count].low = from;
        rest->span[rest->count++].high = whole.high;
    }
}

/* OUTLINE BANDS */
struct band {
    const char *name;
    int across_x;                     /* error in x (a side) or in y (an edge) */
    double ox, oy;                    /* a vertex of the line */
    double slope;                     /* dx/dy of a side, dy/dx of an edge */
    double low, high;                 /* extent in y of a side, in x of an edge, widened */
};

enum band_index { BAND_LEFT, BAND_RIGHT, BAND_BOTTOM, BAND_TOP };

/* The extent is widened by t + 1 at each end, because at a vertex the error
   of the crossing edge carries a shot corner along the side. */
static void side_band(struct band *b, const char *name, double xa, double ya, double xb, double yb,
                      double reach)
{
    b->name = name;
    b->across_x = 1;
    b->ox = xa;
    b->oy = ya;
    b->slope = (xb - xa) / (yb - ya);
    b->low = ya - reach;
    b->high = yb + reach;
}

/* An edge of zero width is taken as level through its vertex */
static void edge_band(struct band *b, const char *name, double xa, double ya, double xb, double yb,
                      double reach)
{
    b->name = name;
    b->across_x = 0;
    b->ox = xa;
    b->oy = ya;
    b->slope = xb > xa ? (yb - ya) / (xb - xa) : 0.0;
    b->low = xa - reach;
    b->high = xb + reach;
}

/* A piece of a shot edge runs through (px + dx*s, py + dy*s) for s in
   piece. Returns the part of it within reach of the band's line, along the
   band's own axis and inside its extent. */
static struct span band_part(const struct band *b, double px, double py, double dx, double dy,
                             struct span piece, double reach)
{
    struct span s;

    if (b->across_x) {
        s = solve_linear(px - b->ox - b->slope * (py - b->oy), dx - b->slope * dy, -reach, reach, piece);
        return solve_linear(py, dy, b->low, b->high, s);
    }
    s = solve_linear(py - b->oy - b->slope * (px - b->ox), dy - b->slope * dx, -reach, reach, piece);
    return solve_linear(px, dx, b->low, b->high, s);
}

static double band_error(const struct band *b, double x, double y)
{
    double error;
    double along;

    if (b->across_x) {
        error = fabs(x - b->ox - b->slope * (y - b->oy));
        along = y;
    } else {
        error = fabs(y - b->oy - b->slope * (x - b->ox));
        along = x;
    }
    if (along < b->low)
        error += b->low - along;
    if (along > b->high)
        error += along - b->high;
    return error;
}

/* POLYGON */
static int inside_polygon(double x, double y, const double *px, const double *py)
{
    int inside = 0;
    int i;

    for (i = 0; i < 4; i++) {
        int j = (i + 1) % 4;

        if ((py[i] > y) != (py[j] > y) && x < px[i] + (y - py[i]) * (px[j] - px[i]) / (py[j] - py[i]))
            inside = !inside;
    }
    return inside;
}

static double outline_distance(double x, double y, const double *px, const double *py)
{
    double best = INFINITY;
    int i;

    for (i = 0; i < 4; i++) {
        int j = (i + 1) % 4;
        double dx = px[j] - px[i];
        double dy = py[j] - py[i];
        double length = dx * dx + dy * dy;
        double s = length > 0 ? ((x - px[i]) * dx + (y - py[i]) * dy) / length : 0;

        s = fmin(1.0, fmax(0.0, s));
        best = fmin(best, hypot(px[i] + s * dx - x, py[i] + s * dy - y));
    }
    return best;
}

/* BUCKETS
   Shots are filed in a grid of buckets by their bounding boxes, so that the
   neighbours of a shot are found without a scan of the whole figure. */
struct buckets {
    double x0, y0, cell_x, cell_y;
    int columns, rows;
    size_t *start;
    size_t *member;
    unsigned *stamp;
    unsigned generation;
};

static void box_of(const struct trapezoid *s, double *xmin, double *xmax)
{
    *xmin = fmin(s->x, left_at(s, s->top));
    *xmax = fmax(s->x + s->width, right_at(s, s->top));
}

static int bucket_column(const struct buckets *b, double x)
{
    int column = (int)floor((x - b->x0) / b->cell_x);

    return column < 0 ? 0 : column >= b->columns ? b->columns - 1 : column;
}

static int bucket_row(const struct buckets *b, double y)
{
    int row = (int)floor((y - b->y0) / b->cell_y);

    return row < 0 ? 0 : row >= b->rows ? b->rows - 1 : row;
}

static void buckets_build(struct buckets *b, const struct trapezoid *s, size_t count)
{
    double xmin = INFINITY, xmax = -INFINITY, ymin = INFINITY, ymax = -INFINITY;
    double width_sum = 0, height_sum = 0;
    double columns, rows, shrink;
    size_t cells;
    size_t *fill;
    size_t total = 0;
    size_t i;
    int pass;

    for (i = 0; i < count; i++) {
        double low, high;

        box_of(&s[i], &low, &high);
        xmin = fmin(xmin, low);
        xmax = fmax(xmax, high);
        ymin = fmin(ymin, s[i].y);
        ymax = fmax(ymax, s[i].top);
        width_sum += high - low;
        height_sum += s[i].top - s[i].y;
    }

    /* Buckets about the mean shot size, at most a few per shot */
    columns = count ? (xmax - xmin) * count / fmax(1.0, width_sum) : 1;
    rows = count ? (ymax - ymin) * count / fmax(1.0, height_sum) : 1;
    columns = fmin(MAX_BUCKETS, fmax(1.0, floor(columns)));
    rows = fmin(MAX_BUCKETS, fmax(1.0, floor(rows)));
    shrink = sqrt(columns * rows / (4.0 * count + 16.0));
    if (shrink > 1) {
        columns = fmax(1.0, floor(columns / shrink));
        rows = fmax(1.0, floor(rows / shrink));
    }
    b->columns = (int)columns;
    b->rows = (int)rows;
    b->x0 = xmin;
    b->y0 = ymin;
    b->cell_x = fmax(1.0, (xmax - xmin) / b->columns);
    b->cell_y = fmax(1.0, (ymax - ymin) / b->rows);
    cells = (size_t)b->columns * (size_t)b->rows;
    b->start = calloc(cells + 1, sizeof(*b->start));
    fill = calloc(cells, sizeof(*fill));
    b->stamp = calloc(count ? count : 1, sizeof(*b->stamp));
    b->generation = 0;
    if (!b->start || !fill || !b->stamp) {
        fprintf(stderr, "ovc_check: out of memory for %zu shots\n", count);
        exit(2);
    }

    /* Count, then file */
    b->member = NULL;
    for (pass = 0; pass < 2; pass++) {
        for (i = 0; i < count; i++) {
            double low, high;
            int column, row;

            box_of(&s[i], &low, &high);
            for (row = bucket_row(b, s[i].y); row <= bucket_row(b, s[i].top); row++)
                for (column = bucket_column(b, low); column <= bucket_column(b, high); column++) {
                    size_t cell = (size_t)row * (size_t)b->columns + (size_t)column;

                    if (pass == 0)
                        b->start[cell + 1]++;
                    else
                        b->member[b->start[cell] + fill[cell]++] = i;
                }
        }
        if (pass == 0) {
            for (i = 0; i < cells; i++)
                b->start[i + 1] += b->start[i];
            total = b->start[cells];
            b->member = malloc((total ? total : 1) * sizeof(*b->member));
            if (!b->member) {
                fprintf(stderr, "ovc_check: out of memory for %zu bucket entries\n", total);
                exit(2);
            }
        }
    }
    free(fill);
}

static void buckets_free(struct buckets *b)
{
    free(b->start);
    free(b->member);
    free(b->stamp);
}

/* Shots whose boxes meet the given box, each once */
static size_t buckets_query(struct buckets *b, double xmin, double xmax, double ymin, double ymax,
                            size_t *found, size_t capacity)
{
    size_t count = 0;
    int row, column;

    b->generation++;
    for (row = bucket_row(b, ymin); row <= bucket_row(b, ymax); row++)
        for (column = bucket_column(b, xmin); column <= bucket_column(b, xmax); column++) {
            size_t cell = (size_t)row * (size_t)b->columns + (size_t)column;
            size_t k;

            for (k = b->start[cell]; k < b->start[cell + 1]; k++) {
                size_t i = b->member[k];

                if (b->stamp[i] == b->generation)
                    continue;
                b->stamp[i] = b->generation;
                if (count < capacity)
                    found[count++] = i;
            }
        }
    return count;
}

/* EXPOSED PIECES */
struct figure_check {
    const struct trapezoid *shot;
    size_t count;
    struct buckets buckets;
    size_t *near;
    struct span *cover;
    struct span *pieces;
    struct band band[4];
    double reach;
    double worst;
    long side_misses, edge_misses;
    FILE *report;
};

/* Each exposed piece must lie in one of the bands, whatever its facing. A
   tread of a staircase lies on a side and a riser on the bottom or top
   edge, and a cell that reaches past a tilted edge can show its other face
   to the outside. */
static int check_piece(struct figure_check *f, size_t index, const char *what,
                       double px, double py, double dx, double dy, struct span piece)
{
    struct span part[4];
    struct span room[5];
    struct span_list rest = { room, 0 };
    int miss = 0;
    int i;

    for (i = 0; i < 4; i++)
        part[i] = band_part(&f->band[i], px, py, dx, dy, piece, f->reach);
    subtract_spans(piece, part, 4, &rest);
    for (i = 0; i < rest.count; i++) {
        double excess = -INFINITY;
        const char *nearest = "";
        int end;
        int k;

        /* Largest error at the ends and the middle of the part */
        for (end = 0; end < 3; end++) {
            double s = rest.span[i].low + 0.5 * end * (rest.span[i].high - rest.span[i].low);
            double least = INFINITY;
            const char *name = "";

            for (k = 0; k < 4; k++) {
                double error = band_error(&f->band[k], px + dx * s, py + dy * s) - f->reach;

                if (error < least) {
                    least = error;
                    name = f->band[k].name;
                }
            }
            if (least >= excess) {
                excess = least;
                nearest = name;
            }
        }
        f->worst = fmax(f->worst, excess);
        miss = 1;
        if (f->report)
            fprintf(f->report, "  shot %zu %s from (%.1f, %.1f) to (%.1f, %.1f) is exposed, "
                    "%.4f steps beyond t + 1 of the %s line\n", index, what,
                    px + dx * rest.span[i].low, py + dy * rest.span[i].low,
                    px + dx * rest.span[i].high, py + dy * rest.span[i].high, excess, nearest);
    }
    return miss;
}

static size_t neighbours(struct figure_check *f, const struct trapezoid *s)
{
    double low, high;

    box_of(s, &low, &high);
    return buckets_query(&f->buckets, low - 1, high + 1, s->y - 1, s->top + 1, f->near, f->count);
}

/* A side of shot index over its height, open to the left (hand -1) or the
   right (hand +1) */
static int check_side(struct figure_check *f, size_t index, int hand)
{
    const struct trapezoid *s = &f->shot[index];
    struct span whole = { s->y, s->top };
    struct span_list exposed = { f->pieces, 0 };
    double base = hand < 0 ? s->x : s->x + s->width;
    int slope = hand < 0 ? s->left : s->right;
    double a = base - slope * s->y;   /* x of the side is a + slope*y */
    size_t near = neighbours(f, s);
    int covers = 0;
    int miss = 0;
    size_t k;
    int i;

    for (k = 0; k < near; k++) {
        const struct trapezoid *t = &f->shot[f->near[k]];
        struct span span = meet(whole, (struct span){ t->y, t->top });
        double tl = t->x - t->left * t->y;
        double tr = t->x + t->width - t->right * t->y;

        if (f->near[k] == index || span.high <= span.low)
            continue;

        /* Points just outside the side lie in t */
        if (hand < 0) {
            span = solve_positive(a - tl, slope - t->left, 0, span);
            span = solve_positive(tr - a, t->right - slope, 1, span);
        } else {
            span = solve_positive(a - tl, slope - t->left, 1, span);
            span = solve_positive(tr - a, t->right - slope, 0, span);
        }
        if (span.high > span.low)
            f->cover[covers++] = span;
    }
    subtract_spans(whole, f->cover, covers, &exposed);
    for (i = 0; i < exposed.count; i++)
        miss |= check_piece(f, index, hand < 0 ? "left side" : "right side", a, 0.0, slope, 1.0,
                            exposed.span[i]);
    f->side_misses += miss;
    return miss;
}

/* The bottom (hand -1) or top (hand +1) of shot index */
static int check_edge(struct figure_check *f, size_t index, int hand)
{
    const struct trapezoid *s = &f->shot[index];
    double y = hand < 0 ? s->y : s->top;
    struct span whole = { left_at(s, y), right_at(s, y) };
    struct span_list exposed = { f->pieces, 0 };
    size_t near;
    int covers = 0;
    int miss = 0;
    size_t k;
    int i;

    if (whole.high <= whole.low)
        return 0;
    near = neighbours(f, s);
    for (k = 0; k < near; k++) {
        const struct trapezoid *t = &f->shot[f->near[k]];
        int outside = hand < 0 ? (t->y < y && y <= t->top) : (t->y <= y && y < t->top);

        if (f->near[k] == index || !outside)
            continue;
        f->cover[covers].low = left_at(t, y);
        f->cover[covers++].high = right_at(t, y);
    }
    subtract_spans(whole, f->cover, covers, &exposed);
    for (i = 0; i < exposed.count; i++)
        miss |= check_piece(f, index, hand < 0 ? "bottom" : "top", 0.0, y, 1.0, 0.0, exposed.span[i]);
    f->edge_misses += miss;
    return miss;
}

/* OVERLAP
   Within the common height the overlap width is the smaller right side less
   the larger left side, a concave function, so its largest value lies at an
   end or where two sides cross. */
static double overlap_width(const struct trapezoid *s, const struct trapezoid *t, double y)
{
    return fmin(right_at(s, y), right_at(t, y)) - fmax(left_at(s, y), left_at(t, y));
}

static int shots_overlap(const struct trapezoid *s, const struct trapezoid *t)
{
    double low = fmax(s->y, t->y);
    double high = fmin(s->top, t->top);
    double at[4];
    int points = 0;
    int i;

    if (high <= low)
        return 0;
    at[points++] = low;
    at[points++] = high;
    if (s->left != t->left) {
        double y = (t->x - t->left * t->y - s->x + s->left * s->y) / (s->left - t->left);

        if (y > low && y < high)
            at[points++] = y;
    }
    if (s->right != t->right) {
        double y = (t->x + t->width - t->right * t->y - s->x - s->width + s->right * s->y)
                   / (s->right - t->right);

        if (y > low && y < high)
            at[points++] = y;
    }
    for (i = 0; i < points; i++)
        if (overlap_width(s, t, at[i]) > SLACK)
            return 1;
    return 0;
}

static uint64_t next_sample(uint64_t *state)
{
    uint64_t z = (*state += 0x9E3779B97F4A7C15ULL);

    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
    return z ^ (z >> 31);
}

/* FIGURE */
int ovc_check_figure(const struct ovc_result *result, const struct ovc_shot *shot, size_t count,
                     uint32_t tolerance, uint64_t seed, struct ovc_check *total, FILE *report)
{
    struct figure_check f;
    struct trapezoid *trapezoid;
    double px[4], py[4];
    double xmin, xmax, ymin, ymax;
    long overlaps = 0;
    long uncovered = 0;
    size_t shots = 0;
    size_t i, k;
    int miss = 0;
    int sample;

    memset(&f, 0, sizeof(f));
    f.reach = (double)tolerance + 1.0;
    f.report = report;
    total->figures++;

    /* Polygon in outline order: BL, BR, TR, TL */
    px[0] = (double)result->x[0];
    py[0] = (double)result->y[0];
    px[1] = (double)result->x[1];
    py[1] = (double)result->y[1];
    px[2] = (double)result->x[3];
    py[2] = (double)result->y[3];
    px[3] = (double)result->x[2];
    py[3] = (double)result->y[2];
    side_band(&f.band[BAND_LEFT], "left", px[0], py[0], px[3], py[3], f.reach);
    side_band(&f.band[BAND_RIGHT], "right", px[1], py[1], px[2], py[2], f.reach);
    edge_band(&f.band[BAND_BOTTOM], "bottom", px[0], py[0], px[1], py[1], f.reach);
    edge_band(&f.band[BAND_TOP], "top", px[3], py[3], px[2], py[2], f.reach);

    /* Shots, end markers aside */
    trapezoid = malloc((count ? count : 1) * sizeof(*trapezoid));
    f.near = malloc((count ? count : 1) * sizeof(*f.near));
    f.cover = malloc((count ? count : 1) * sizeof(*f.cover));
    f.pieces = malloc((count + 1) * sizeof(*f.pieces));
    if (!trapezoid || !f.near || !f.cover || !f.pieces) {
        fprintf(stderr, "ovc_check: out of memory for %zu shots\n", count);
        exit(2);
    }
    for (i = 0; i < count; i++) {
        struct trapezoid *t = &trapezoid[shots];

        if (shot[i].type == OVC_TYPE_END)
            continue;
        t->y = shot[i].y;
        t->top = (double)shot[i].y + shot[i].height;
        t->x = shot[i].x;
        t->width = shot[i].width;
        t->left = side_factor(shot[i].type & 3);
        t->right = side_factor(shot[i].type >> 2);
        shots++;
    }
    total->shots += (long)shots;
    f.shot = trapezoid;
    f.count = shots;
    buckets_build(&f.buckets, trapezoid, shots);

    /* Exposed edges */
    for (i = 0; i < shots; i++) {
        miss |= check_side(&f, i, -1);
        miss |= check_side(&f, i, 1);
        miss |= check_edge(&f, i, -1);
        miss |= check_edge(&f, i, 1);
    }

    /* Overlap */
    for (i = 0; i < shots; i++) {
        size_t near = neighbours(&f, &trapezoid[i]);

        for (k = 0; k < near; k++) {
            size_t j = f.near[k];

            if (j <= i || !shots_overlap(&trapezoid[i], &trapezoid[j]))
                continue;
            overlaps++;
            miss = 1;
            if (report)
                fprintf(report, "  shots %zu and %zu overlap\n", i, j);
        }
    }

    /* Inner points */
    xmin = fmin(fmin(px[0], px[1]), fmin(px[2], px[3]));
    xmax = fmax(fmax(px[0], px[1]), fmax(px[2], px[3]));
    ymin = fmin(fmin(py[0], py[1]), fmin(py[2], py[3]));
    ymax = fmax(fmax(py[0], py[1]), fmax(py[2], py[3]));
    for (sample = 0; sample < SAMPLES; sample++) {
        double x = xmin + (double)(next_sample(&seed) % 1000000) / 1000000.0 * (xmax - xmin);
        double y = ymin + (double)(next_sample(&seed) % 1000000) / 1000000.0 * (ymax - ymin);
        size_t near;
        int covered = 0;

        if (!inside_polygon(x, y, px, py) || outline_distance(x, y, px, py) <= f.reach)
            continue;
        total->samples++;
        near = shots ? buckets_query(&f.buckets, x, x, y, y, f.near, shots) : 0;
        for (k = 0; k < near && !covered; k++)
            covered = trapezoid_contains(&trapezoid[f.near[k]], x, y);
        if (covered)
            continue;
        uncovered++;
        miss = 1;
        if (report)
            fprintf(report, "  point (%.2f, %.2f) inside the polygon under no shot\n", x, y);
    }

    total->side_misses += f.side_misses;
    total->edge_misses += f.edge_misses;
    total->overlaps += overlaps;
    total->uncovered += uncovered;
    total->worst_excess = fmax(total->worst_excess, f.worst);
    buckets_free(&f.buckets);
    free(trapezoid);
    free(f.near);
    free(f.cover);
    free(f.pieces);
    return miss;
}
