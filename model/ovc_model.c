#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ovc_model.h"

/* ARITHMETIC */
int64_t ovc_asr(int64_t value, int shift)
{
    if (value >= 0)
        return value >> shift;
    return -((-value - 1) >> shift) - 1;
}

int64_t ovc_fdiv(int64_t numerator, int64_t denominator)
{
    int64_t quotient = numerator / denominator;

    if (numerator % denominator != 0 && numerator < 0)
        quotient--;
    if (quotient < OVC_QUOTIENT_MIN)
        return OVC_QUOTIENT_MIN;
    if (quotient > OVC_QUOTIENT_MAX)
        return OVC_QUOTIENT_MAX;
    return quotient;
}

static int64_t min64(int64_t a, int64_t b)
{
    return a < b ? a : b;
}

static int64_t max64(int64_t a, int64_t b)
{
    return a > b ? a : b;
}

static int64_t abs64(int64_t a)
{
    return a < 0 ? -a : a;
}

static int64_t clamp_norm(int64_t value)
{
    if (value > OVC_NORM_LIMIT)
        return OVC_NORM_LIMIT;
    if (value < -OVC_NORM_LIMIT)
        return -OVC_NORM_LIMIT;
    return value;
}

/* VERTEX CORRECTION */
int ovc_correct_vertex(uint32_t field_x, uint32_t field_y,
                       const int32_t coef[OVC_COEFFICIENTS],
                       const struct ovc_config *config,
                       int64_t *position_x, int64_t *position_y)
{
    int64_t offset_x = (int64_t)field_x - (int64_t)config->centre_x;
    int64_t offset_y = (int64_t)field_y - (int64_t)config->centre_y;
    int64_t u = clamp_norm(ovc_asr(offset_x, 2));
    int64_t v = clamp_norm(ovc_asr(offset_y, 2));
    int64_t monomial[10];
    int64_t sum_x = 0;
    int64_t sum_y = 0;
    int i;

    monomial[0] = 1L << 17;
    monomial[1] = u;
    monomial[2] = v;
    monomial[3] = ovc_asr(u * u, 17);
    monomial[4] = ovc_asr(u * v, 17);
    monomial[5] = ovc_asr(v * v, 17);
    monomial[6] = ovc_asr(monomial[3] * u, 17);
    monomial[7] = ovc_asr(monomial[3] * v, 17);
    monomial[8] = ovc_asr(monomial[4] * v, 17);
    monomial[9] = ovc_asr(monomial[5] * v, 17);

    for (i = 0; i < 10; i++) {
        sum_x += (int64_t)coef[i] * monomial[i];
        sum_y += (int64_t)coef[10 + i] * monomial[i];
    }

    *position_x = 8 * offset_x + ovc_asr(sum_x + (1L << 23), 24);
    *position_y = 8 * offset_y + ovc_asr(sum_y + (1L << 23), 24);
    return field_x > OVC_FIELD_SIZE || field_y > OVC_FIELD_SIZE;
}

/* SHOT OUTPUT */
static void append_shot(struct ovc_shot_list *shots, const struct ovc_shot *shot)
{
    if (shots->count == shots->capacity) {
        size_t capacity = shots->capacity ? 2 * shots->capacity : 256;
        struct ovc_shot *grown = realloc(shots->shot, capacity * sizeof(*grown));

        if (!grown) {
            fprintf(stderr, "ovc_model: out of memory for %zu shots\n", capacity);
            exit(2);
        }
        shots->shot = grown;
        shots->capacity = capacity;
    }
    shots->shot[shots->count++] = *shot;
}

void ovc_shot_list_free(struct ovc_shot_list *shots)
{
    free(shots->shot);
    shots->shot = NULL;
    shots->count = 0;
    shots->capacity = 0;
}

/* CUT STATE */
struct cut {
    int64_t x0, y0, x1, y1, x2, y2, x3, y3;
    int64_t tolerance;
    int64_t height_left, height_right, width_bottom, width_top;
    int64_t run_left, run_right, rise_bottom, rise_top;
    int bottom_snaps, top_snaps;
    int slope_left, slope_right;
    int64_t deviation_left, deviation_right;
    int64_t row_height, column_width;
    uint32_t dose;
    uint32_t type;
    struct ovc_shot pending;
    int has_pending;
    int first_cell;
    struct ovc_result *result;
    struct ovc_shot_list *shots;
};

static void choose_slope(int64_t run, int64_t height, int *slope, int64_t *deviation)
{
    static const int order[3] = { 0, 1, -1 };
    int i;

    *slope = 0;
    *deviation = run;
    for (i = 1; i < 3; i++) {
        int64_t candidate = run - order[i] * height;

        if (abs64(candidate) < abs64(*deviation)) {
            *slope = order[i];
            *deviation = candidate;
        }
    }
}

static int64_t side_step(int64_t tolerance, int64_t height, int64_t deviation)
{
    if (deviation == 0)
        return OVC_MAX_SIZE;
    return max64(1, tolerance * height / abs64(deviation));
}

static int64_t edge_step(int snaps, int64_t tolerance, int64_t width, int64_t rise)
{
    if (snaps)
        return OVC_MAX_SIZE;
    return max64(1, tolerance * width / abs64(rise));
}

static uint32_t side_code(int slope)
{
    if (slope > 0)
        return 1;
    if (slope < 0)
        return 2;
    return 0;
}

/* EDGE LINES */
static int64_t left_at(const struct cut *c, int64_t y)
{
    return c->x0 + c->slope_left * (y - c->y0)
           + ovc_fdiv(c->deviation_left * (y - c->y0), c->height_left);
}

static int64_t right_at(const struct cut *c, int64_t y)
{
    return c->x1 + c->slope_right * (y - c->y1)
           + ovc_fdiv(c->deviation_right * (y - c->y1), c->height_right);
}

static int64_t bottom_at(const struct cut *c, int64_t x)
{
    if (c->bottom_snaps)
        return c->y0;
    return c->y0 + ovc_fdiv(c->rise_bottom * (x - c->x0), c->width_bottom);
}

static int64_t top_at(const struct cut *c, int64_t x)
{
    if (c->top_snaps)
        return c->y2;
    return c->y2 + ovc_fdiv(c->rise_top * (x - c->x2), c->width_top);
}

/* CELLS */
static void visit_cell(struct cut *c, int empty, int64_t xa, int64_t ylo,
                       int64_t width, int64_t height)
{
    struct ovc_result *result = c->result;

    if (c->has_pending) {
        append_shot(c->shots, &c->pending);
        result->shots++;
        c->has_pending = 0;
    }

    if (empty) {
        result->empty_cells++;
    } else {
        memset(&c->pending, 0, sizeof(c->pending));
        c->pending.x = (int32_t)xa;
        c->pending.y = (int32_t)ylo;
        c->pending.width = (uint32_t)width;
        c->pending.height = (uint32_t)height;
        c->pending.type = c->type;
        c->pending.dose = c->dose;
        c->pending.first = c->first_cell;
        c->has_pending = 1;
    }
    c->first_cell = 0;
}

static void finish_figure(struct cut *c)
{
    struct ovc_shot end_marker;

    if (c->has_pending) {
        c->pending.last = 1;
        append_shot(c->shots, &c->pending);
        c->has_pending = 0;
    } else {
        memset(&end_marker, 0, sizeof(end_marker));
        end_marker.type = OVC_TYPE_END;
        end_marker.last = 1;
        append_shot(c->shots, &end_marker);
        c->result->end_marker = 1;
    }
    c->result->shots++;
}

/* A bottom width of zero with a positive top width is a triangle standing on
   its apex, and is kept. */
static void row_mode_cell(struct cut *c, int64_t ya, int64_t yb, int64_t left, int64_t right)
{
    int64_t xa = left;
    int64_t xb = right;
    int64_t ylo = max64(ya, bottom_at(c, xa));
    int64_t yhi = min64(yb, top_at(c, xa));
    int64_t bottom_width = xb - xa;
    int64_t height = yhi - ylo;
    int64_t narrowing = c->slope_left - c->slope_right;
    int64_t top_width = bottom_width - narrowing * height;
    int empty;

    if (height > 0 && bottom_width >= 0 && top_width < 0) {
        height = bottom_width / narrowing;
        top_width = bottom_width - narrowing * height;
        c->result->apex_cuts++;
    }
    empty = height <= 0 || bottom_width < 0 || (bottom_width == 0 && top_width == 0);
    visit_cell(c, empty, xa, ylo, bottom_width, height);
}

/* The bottom and top lines are taken only in a crossed row. Beyond the ends
   of their edges they would cut into a row that the figure fills. */
static void grid_cell(struct cut *c, int crossed, int64_t ya, int64_t yb,
                      int64_t xa, int64_t xb, int64_t xe)
{
    int64_t ylo = crossed ? max64(ya, bottom_at(c, xe)) : ya;
    int64_t yhi = crossed ? min64(yb, top_at(c, xe)) : yb;
    int empty = yhi <= ylo || xb <= xa;

    visit_cell(c, empty, xa, ylo, xb - xa, yhi - ylo);
}

static void grid_row(struct cut *c, int64_t ya, int64_t yb, int64_t left, int64_t right)
{
    int crossed = (!c->bottom_snaps && ya < max64(c->y0, c->y1))
                  || (!c->top_snaps && yb > min64(c->y2, c->y3));
    int64_t width = crossed ? c->column_width : OVC_MAX_SIZE;
    int64_t xa;
    int64_t xb;

    if (right <= left) {
        visit_cell(c, 1, left, ya, 0, 0);
        return;
    }

    if (!c->result->right_to_left) {
        for (xa = left; xa < right; xa += width) {
            xb = min64(xa + width, right);
            grid_cell(c, crossed, ya, yb, xa, xb, xa);
        }
    } else {
        for (xb = right; xb > left; xb -= width) {
            xa = max64(xb - width, left);
            grid_cell(c, crossed, ya, yb, xa, xb, xb);
        }
    }
}

/* RE-FRACTURE */
static enum ovc_outcome refracture(struct cut *c)
{
    struct ovc_result *result = c->result;
    int64_t t = c->tolerance;
    int64_t span;
    int64_t bottom;
    int64_t top;
    int64_t ya;
    int64_t yb;

    c->height_left = c->y2 - c->y0;
    c->height_right = c->y3 - c->y1;
    c->width_bottom = c->x1 - c->x0;
    c->width_top = c->x3 - c->x2;
    c->run_left = c->x2 - c->x0;
    c->run_right = c->x3 - c->x1;
    c->rise_bottom = c->y1 - c->y0;
    c->rise_top = c->y3 - c->y2;

    if (c->height_left <= 0 || c->height_right <= 0 || c->width_bottom < 0 || c->width_top < 0)
        return OVC_FOLDED;

    /* Classification */
    c->bottom_snaps = abs64(c->rise_bottom) <= t || c->width_bottom == 0;
    c->top_snaps = abs64(c->rise_top) <= t || c->width_top == 0;
    choose_slope(c->run_left, c->height_left, &c->slope_left, &c->deviation_left);
    choose_slope(c->run_right, c->height_right, &c->slope_right, &c->deviation_right);

    span = max64(c->x1, c->x3) - min64(c->x0, c->x2);
    if (c->bottom_snaps && c->top_snaps && span <= OVC_ROW_MODE_SPAN) {
        result->mode = OVC_ROW_MODE;
    } else {
        result->mode = OVC_GRID_MODE;
        c->slope_left = 0;
        c->slope_right = 0;
        c->deviation_left = c->run_left;
        c->deviation_right = c->run_right;
    }
    c->type = side_code(c->slope_left) | side_code(c->slope_right) << 2;

    /* Steps of the cut */
    c->row_height = min64(OVC_MAX_SIZE,
                          min64(side_step(t, c->height_left, c->deviation_left),
                                side_step(t, c->height_right, c->deviation_right)));
    c->column_width = OVC_MAX_SIZE;
    if (result->mode == OVC_GRID_MODE)
        c->column_width = min64(OVC_MAX_SIZE,
                                min64(edge_step(c->bottom_snaps, t, c->width_bottom, c->rise_bottom),
                                      edge_step(c->top_snaps, t, c->width_top, c->rise_top)));

    /* Rows, bottom to top */
    bottom = c->bottom_snaps ? c->y0 : min64(c->y0, c->y1);
    top = c->top_snaps ? c->y2 : max64(c->y2, c->y3);
    result->right_to_left = !c->bottom_snaps && c->y0 > c->y1;
    c->first_cell = 1;

    for (ya = bottom; ya < top; ya += c->row_height) {
        yb = min64(ya + c->row_height, top);
        if (result->mode == OVC_ROW_MODE)
            row_mode_cell(c, ya, yb, left_at(c, ya), right_at(c, ya));
        else
            grid_row(c, ya, yb, left_at(c, ya), right_at(c, ya));
    }

    finish_figure(c);
    return OVC_SHOTS;
}

enum ovc_outcome ovc_refracture(const int64_t x[4], const int64_t y[4], uint32_t tolerance,
                                uint32_t dose, struct ovc_result *result, struct ovc_shot_list *shots)
{
    struct cut c;

    memset(&c, 0, sizeof(c));
    c.x0 = x[0];
    c.y0 = y[0];
    c.x1 = x[1];
    c.y1 = y[1];
    c.x2 = x[2];
    c.y2 = y[2];
    c.x3 = x[3];
    c.y3 = y[3];
    c.tolerance = tolerance;
    c.dose = dose;
    c.result = result;
    c.shots = shots;

    /* The vertices may lie in the result itself */
    memset(result, 0, sizeof(*result));
    result->x[0] = c.x0;
    result->y[0] = c.y0;
    result->x[1] = c.x1;
    result->y[1] = c.y1;
    result->x[2] = c.x2;
    result->y[2] = c.y2;
    result->x[3] = c.x3;
    result->y[3] = c.y3;
    result->outcome = refracture(&c);
    return result->outcome;
}

/* FIGURE */
enum ovc_outcome ovc_model_figure(const uint32_t figure_word[4],
                                  const struct ovc_subfield *entry,
                                  const int32_t coef[OVC_COEFFICIENTS],
                                  const struct ovc_config *config,
                                  struct ovc_result *result,
                                  struct ovc_shot_list *shots)
{
    struct ovc_figure figure;
    int64_t height;
    int out_of_field = 0;
    int i;

    memset(result, 0, sizeof(*result));
    ovc_figure_unpack(figure_word, &figure);
    if (figure.shape == 1) {
        figure.x_top_left = figure.x_bottom_left;
        figure.x_top_right = figure.x_bottom_right;
    }

    /* Format check */
    height = (int64_t)figure.y_top - (int64_t)figure.y_bottom;
    if (figure.shape > 1
        || height < 0
        || figure.x_bottom_right < figure.x_bottom_left
        || figure.x_top_right < figure.x_top_left) {
        result->outcome = OVC_FORMAT_ERROR;
        return result->outcome;
    }

    /* Zero area, ahead of the side check, so a flat figure is never an error */
    if (height == 0
        || (figure.x_bottom_right == figure.x_bottom_left && figure.x_top_right == figure.x_top_left)) {
        result->outcome = OVC_ZERO_AREA;
        return result->outcome;
    }

    /* Sides flatter than 45 degrees */
    if (abs64((int64_t)figure.x_top_left - (int64_t)figure.x_bottom_left) > height
        || abs64((int64_t)figure.x_top_right - (int64_t)figure.x_bottom_right) > height) {
        result->outcome = OVC_FORMAT_ERROR;
        return result->outcome;
    }

    /* Vertex correction */
    out_of_field |= ovc_correct_vertex(entry->origin_x + figure.x_bottom_left,
                                       entry->origin_y + figure.y_bottom,
                                       coef, config, &result->x[0], &result->y[0]);
    out_of_field |= ovc_correct_vertex(entry->origin_x + figure.x_bottom_right,
                                       entry->origin_y + figure.y_bottom,
                                       coef, config, &result->x[1], &result->y[1]);
    out_of_field |= ovc_correct_vertex(entry->origin_x + figure.x_top_left,
                                       entry->origin_y + figure.y_top,
                                       coef, config, &result->x[2], &result->y[2]);
    out_of_field |= ovc_correct_vertex(entry->origin_x + figure.x_top_right,
                                       entry->origin_y + figure.y_top,
                                       coef, config, &result->x[3], &result->y[3]);
    if (out_of_field) {
        result->outcome = OVC_RANGE_ERROR;
        return result->outcome;
    }
    for (i = 0; i < 4; i++) {
        if (result->x[i] < OVC_POSITION_MIN || result->x[i] > OVC_POSITION_MAX
            || result->y[i] < OVC_POSITION_MIN || result->y[i] > OVC_POSITION_MAX) {
            result->outcome = OVC_RANGE_ERROR;
            return result->outcome;
        }
    }

    result->outcome = ovc_refracture(result->x, result->y, config->tolerance, figure.dose, result, shots);
    return result->outcome;
}

/* PACKING */
void ovc_figure_pack(const struct ovc_figure *figure, uint32_t word[4])
{
    word[0] = (figure->y_bottom & 0xFFFF) | (figure->y_top & 0xFFFF) << 16;
    word[1] = (figure->x_bottom_left & 0xFFFF) | (figure->x_bottom_right & 0xFFFF) << 16;
    word[2] = (figure->x_top_left & 0xFFFF) | (figure->x_top_right & 0xFFFF) << 16;
    word[3] = (figure->subfield & 0xFF)
              | (figure->dose & 0xFF) << 8
              | (figure->shape & 0xF) << 16
              | (figure->subfield_start & 1) << 20
              | (figure->field_end & 1) << 21
              | (figure->reserved & 0x3FF) << 22;
}

void ovc_figure_unpack(const uint32_t word[4], struct ovc_figure *figure)
{
    figure->y_bottom = word[0] & 0xFFFF;
    figure->y_top = word[0] >> 16;
    figure->x_bottom_left = word[1] & 0xFFFF;
    figure->x_bottom_right = word[1] >> 16;
    figure->x_top_left = word[2] & 0xFFFF;
    figure->x_top_right = word[2] >> 16;
    figure->subfield = word[3] & 0xFF;
    figure->dose = (word[3] >> 8) & 0xFF;
    figure->shape = (word[3] >> 16) & 0xF;
    figure->subfield_start = (word[3] >> 20) & 1;
    figure->field_end = (word[3] >> 21) & 1;
    figure->reserved = word[3] >> 22;
}

void ovc_shot_pack(const struct ovc_shot *shot, uint32_t word[3])
{
    uint32_t x = (uint32_t)shot->x & 0xFFFFFF;
    uint32_t y = (uint32_t)shot->y & 0xFFFFFF;

    word[0] = x | (y & 0xFF) << 24;
    word[1] = y >> 8 | (shot->width & 0xFFFF) << 16;
    word[2] = (shot->height & 0xFFFF)
              | (shot->type & 0xF) << 16
              | (shot->dose & 0xFF) << 20
              | (shot->first & 1) << 28
              | (shot->last & 1) << 29;
}

void ovc_subfield_pack(const struct ovc_subfield *entry, uint32_t word[2])
{
    word[0] = entry->origin_x & 0xFFFFF;
    word[1] = (entry->origin_y & 0xFFFFF) | (entry->set & 0xFF) << 20;
}

void ovc_coef_pack(const int32_t coef[OVC_COEFFICIENTS], uint32_t word[16])
{
    int bit;
    int i;

    memset(word, 0, 16 * sizeof(word[0]));
    for (i = 0; i < OVC_COEFFICIENTS; i++) {
        uint32_t value = (uint32_t)coef[i] & 0xFFFFFF;

        for (bit = 0; bit < 24; bit++) {
            int row_bit = 24 * i + bit;

            word[row_bit / 32] |= ((value >> bit) & 1) << (row_bit % 32);
        }
    }
}
