#ifndef OVC_MODEL_H
#define OVC_MODEL_H

#include <stddef.h>
#include <stdint.h>

/* FIELD LIMITS */
#define OVC_FIELD_SIZE          (1L << 20)      /* nm */
#define OVC_NORM_LIMIT          131071L         /* u, v and monomials */
#define OVC_POSITION_MIN        (-(1L << 23))   /* steps */
#define OVC_POSITION_MAX        ((1L << 23) - 1)
#define OVC_QUOTIENT_MIN        (-(1L << 24))
#define OVC_QUOTIENT_MAX        ((1L << 24) - 1)
#define OVC_MAX_SIZE            65535L          /* shot width and height, steps */
#define OVC_ROW_MODE_SPAN       63487L
#define OVC_COEFFICIENTS        20
#define OVC_TYPE_END            15

/* OUTCOMES */
enum ovc_outcome {
    OVC_SHOTS = 0,
    OVC_FORMAT_ERROR = 1,
    OVC_RANGE_ERROR = 2,
    OVC_ZERO_AREA = 3,
    OVC_FOLDED = 4
};

enum ovc_mode {
    OVC_ROW_MODE = 0,
    OVC_GRID_MODE = 1
};

/* FIGURE WORD */
struct ovc_figure {
    uint32_t y_bottom;
    uint32_t y_top;
    uint32_t x_bottom_left;
    uint32_t x_bottom_right;
    uint32_t x_top_left;
    uint32_t x_top_right;
    uint32_t subfield;
    uint32_t dose;
    uint32_t shape;              /* 0 trapezoid, 1 rectangle */
    uint32_t subfield_start;
    uint32_t field_end;
    uint32_t reserved;           /* bits 127:118, ignored */
};

/* SUBFIELD TABLE ENTRY */
struct ovc_subfield {
    uint32_t origin_x;
    uint32_t origin_y;
    uint32_t set;
};

/* CORE CONFIGURATION */
struct ovc_config {
    uint32_t tolerance;          /* steps, 1 to 1023 */
    uint32_t centre_x;           /* nm */
    uint32_t centre_y;
};

/* SHOT WORD */
struct ovc_shot {
    int32_t x;                   /* steps about the field centre */
    int32_t y;
    uint32_t width;
    uint32_t height;
    uint32_t type;               /* [1:0] left side, [3:2] right side */
    uint32_t dose;
    uint32_t first;
    uint32_t last;
};

struct ovc_shot_list {
    struct ovc_shot *shot;
    size_t count;
    size_t capacity;
};

/* OUTCOME OF ONE FIGURE */
struct ovc_result {
    enum ovc_outcome outcome;
    enum ovc_mode mode;
    int64_t x[4];                /* corrected vertices: BL, BR, TL, TR */
    int64_t y[4];
    size_t shots;                /* shot words written, end marker included */
    size_t empty_cells;
    size_t apex_cuts;
    int right_to_left;
    int end_marker;
};

/* Vertex correction of one field position, both axes. Returns nonzero when
   the vertex lies outside the field. */
int ovc_correct_vertex(uint32_t field_x, uint32_t field_y,
                       const int32_t coef[OVC_COEFFICIENTS],
                       const struct ovc_config *config,
                       int64_t *position_x, int64_t *position_y);

/* One figure: format check, correction and cut. Shots are appended to the
   list, which grows as needed. */
enum ovc_outcome ovc_model_figure(const uint32_t figure_word[4],
                                  const struct ovc_subfield *entry,
                                  const int32_t coef[OVC_COEFFICIENTS],
                                  const struct ovc_config *config,
                                  struct ovc_result *result,
                                  struct ovc_shot_list *shots);

/* Re-fracture of four corrected vertices (BL, BR, TL, TR), as the vertex
   assembly hands them on. Returns OVC_SHOTS or OVC_FOLDED. */
enum ovc_outcome ovc_refracture(const int64_t x[4], const int64_t y[4], uint32_t tolerance,
                                uint32_t dose, struct ovc_result *result, struct ovc_shot_list *shots);

/* PACKING */
void ovc_figure_pack(const struct ovc_figure *figure, uint32_t word[4]);
void ovc_figure_unpack(const uint32_t word[4], struct ovc_figure *figure);
void ovc_shot_pack(const struct ovc_shot *shot, uint32_t word[3]);
void ovc_subfield_pack(const struct ovc_subfield *entry, uint32_t word[2]);
void ovc_coef_pack(const int32_t coef[OVC_COEFFICIENTS], uint32_t word[16]);

/* ARITHMETIC */
int64_t ovc_asr(int64_t value, int shift);
int64_t ovc_fdiv(int64_t numerator, int64_t denominator);

void ovc_shot_list_free(struct ovc_shot_list *shots);

/* REGISTERS */
#define OVC_ID                  0x4F564330u     /* base revision 3, metal revision 0 */
#define OVC_REG_IRQ_ENABLE      0x02Cu
#define OVC_REG_IRQ_STATUS      0x030u

#define OVC_IRQ_FIELD_DONE      0x1u
#define OVC_IRQ_TEST_DONE       0x2u
#define OVC_IRQ_ERROR           0x4u
#define OVC_IRQ_SHOT_STALL      0x8u
#define OVC_IRQ_BITS            0xFu

struct ovc_interrupts {
    int stall_event;             /* clk_core */
    int stall_flag;
    uint32_t enable;             /* clk_axi */
    uint32_t status;
    int irq;
};

/* Inputs at one rising edge of clk_core. The write and the other core flags
   count only at an edge where clk_axi rises too. */
struct ovc_core_edge {
    int axi_edge;
    int shot_valid;
    int shot_ready;
    uint32_t core_flags;         /* field done, test done, error, as held by the core */
    int write;
    uint32_t address;
    uint32_t data;
    uint32_t strobe;
};

void ovc_interrupts_reset_core(struct ovc_interrupts *state);
void ovc_interrupts_reset_axi(struct ovc_interrupts *state);
void ovc_interrupts_edge(struct ovc_interrupts *state, const struct ovc_core_edge *edge);

#endif
