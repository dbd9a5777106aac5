// ============================================================
// rate_search.cpp   worst quad-rate windows of the RTL
// ============================================================

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

#include "Vmilos_rast.h"
#include "verilated.h"

typedef long long wide;

// sample offsets in eighths of a pixel
static const int SAMPLE_X[4] = {3, 7, 1, 5};
static const int SAMPLE_Y[4] = {1, 3, 5, 7};

static const int RATE_WINDOW = 100;
static const int RATE_LIMIT  = 95;

struct triangle {
    wide a[3];
    wide b[3];
    wide c[3];
    int  x_min;
    int  x_max;
    int  y_min;
    int  y_max;
    int  live;
};

// ------------------------------------------------------------
// Triangle fields, as the reference model forms them
// ------------------------------------------------------------

static int clamp_pixel(int value)
{
    return value < 0 ? 0 : value > 15 ? 15 : value;
}

static wide clamp_vertex(wide value)
{
    return value < -262144 ? -262144 : value > 262143 ? 262143 : value;
}

// Edges from vertex i to i + 1, inside positive, and the box of the
// vertices clipped to the tile, each side then moved out by grow[] pixels
// (west, east, north, south), or in where grow[] is negative.
static triangle make_triangle(const wide vx[3], const wide vy[3], const int grow[4])
{
    triangle t = {};
    wide x[3], y[3];

    for (int i = 0; i < 3; i++) {
        x[i] = clamp_vertex(vx[i]);
        y[i] = clamp_vertex(vy[i]);
    }

    wide area = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    int  sign = area < 0 ? -1 : 1;
    if (area == 0)
        return t;

    for (int i = 0; i < 3; i++) {
        int j = (i + 1) % 3;
        t.a[i] = sign * (y[i] - y[j]);
        t.b[i] = sign * (x[j] - x[i]);
        t.c[i] = sign * (x[i] * y[j] - x[j] * y[i]);
    }

    int low_x = (int)(x[0] >> 8), high_x = low_x;
    int low_y = (int)(y[0] >> 8), high_y = low_y;
    for (int i = 1; i < 3; i++) {
        int px = (int)(x[i] >> 8);
        int py = (int)(y[i] >> 8);
        low_x  = px < low_x  ? px : low_x;
        high_x = px > high_x ? px : high_x;
        low_y  = py < low_y  ? py : low_y;
        high_y = py > high_y ? py : high_y;
    }
    if (high_x < 0 || low_x > 15 || high_y < 0 || low_y > 15)
        return t;

    t.x_min = clamp_pixel(clamp_pixel(low_x) - grow[0]);
    t.x_max = clamp_pixel(clamp_pixel(high_x) + grow[1]);
    t.y_min = clamp_pixel(clamp_pixel(low_y) - grow[2]);
    t.y_max = clamp_pixel(clamp_pixel(high_y) + grow[3]);
    t.live  = 1;
    return t;
}

// inside on E > 0, or E = 0 on a top or left edge
static int inside(const triangle &t, int i, wide x, wide y)
{
    wide value = t.a[i] * x + t.b[i] * y + t.c[i];
    int top_left = t.a[i] > 0 || (t.a[i] == 0 && t.b[i] > 0);
    return value > 0 || (value == 0 && top_left);
}

static int quad_covered(const triangle &t, int qx, int qy)
{
    for (int p = 0; p < 4; p++) {
        int px = 2 * qx + p % 2;
        int py = 2 * qy + p / 2;
        if (px < t.x_min || px > t.x_max || py < t.y_min || py > t.y_max)
            continue;
        for (int s = 0; s < 4; s++) {
            wide x = 256 * px + 32 * SAMPLE_X[s];
            wide y = 256 * py + 32 * SAMPLE_Y[s];
            if (inside(t, 0, x, y) && inside(t, 1, x, y) && inside(t, 2, x, y))
                return 1;
        }
    }
    return 0;
}

static int covered_quads(const triangle &t)
{
    int count = 0;
    for (int quad = 0; quad < 64; quad++)
        count += quad_covered(t, quad % 8, quad / 8);
    return count;
}

// ------------------------------------------------------------
// The RTL under a stream of triangles
// ------------------------------------------------------------

static const int COMPARE_ALWAYS = 7;
static const int TYPE_TRI0      = 1;
static const int TYPE_TRI1      = 2;
static const int TYPE_STATE     = 4;

struct beat {
    unsigned int word[6];
};

static void put_field(beat &data, int low, int width, wide value)
{
    for (int k = 0; k < width; k++) {
        int bit = low + k;
        if ((value >> k) & 1)
            data.word[bit / 32] |= 1u << (bit % 32);
    }
}

static beat tri0_beat(const triangle &t)
{
    beat data = {};
    put_field(data, 0, 21, t.a[0]);
    put_field(data, 21, 21, t.b[0]);
    put_field(data, 42, 39, t.c[0]);
    put_field(data, 81, 21, t.a[1]);
    put_field(data, 102, 21, t.b[1]);
    put_field(data, 123, 39, t.c[1]);
    put_field(data, 162, 4, t.x_min);
    put_field(data, 166, 4, t.x_max);
    put_field(data, 170, 4, t.y_min);
    put_field(data, 174, 4, t.y_max);
    put_field(data, 189, 3, TYPE_TRI0);
    return data;
}

// flat plane at depth 0
static beat tri1_beat(const triangle &t)
{
    beat data = {};
    put_field(data, 0, 21, t.a[2]);
    put_field(data, 21, 21, t.b[2]);
    put_field(data, 42, 39, t.c[2]);
    put_field(data, 189, 3, TYPE_TRI1);
    return data;
}

static beat state_beat(int compare)
{
    beat data = {};
    put_field(data, 0, 3, compare);
    put_field(data, 189, 3, TYPE_STATE);
    return data;
}

struct bench {
    Vmilos_rast *top;
    long         cycle;
};

// One clock cycle: inputs set after the falling edge, outputs sampled
// before the rising edge. Returns whether the offered beat was taken.
static int clock_cycle(bench &b, const beat *offer, int *east_word)
{
    Vmilos_rast *top = b.top;
    top->clk = 0;
    top->eval();
    top->tri_valid = offer != nullptr;
    for (int k = 0; k < 6; k++)
        top->tri_data[k] = offer ? offer->word[k] : 0;
    top->quad_ready = 1;
    top->eval();
    int taken = offer != nullptr && top->tri_ready;
    *east_word = top->quad_valid && !((top->quad_data >> 63) & 1);
    top->clk = 1;
    top->eval();
    b.cycle++;
    return taken;
}

static void start(bench &b)
{
    int word;
    b.top->scan_en = 0;
    b.top->scan_in = 0;
    b.top->rst_n   = 0;
    for (int k = 0; k < 8; k++)
        clock_cycle(b, nullptr, &word);
    b.top->rst_n = 1;
    for (int k = 0; k < 16; k++)
        clock_cycle(b, nullptr, &word);
    beat state = state_beat(COMPARE_ALWAYS);
    while (!clock_cycle(b, &state, &word)) {
    }
    for (int k = 0; k < 16; k++)
        clock_cycle(b, nullptr, &word);
}

struct result {
    int  words;
    int  span;
    int  worst;
    int  lost;
    long quads;
};

// Sends the triangles back to back and counts the east words of each
// cycle from the first to the last. The block must be idle before and is
// idle after.
static result run_stream(bench &b, const std::vector<triangle> &stream)
{
    std::vector<beat> beats;
    result r = {};
    for (const triangle &t : stream) {
        beats.push_back(tri0_beat(t));
        beats.push_back(tri1_beat(t));
        r.quads += covered_quads(t);
    }

    std::vector<int> log;
    size_t next  = 0;
    int    quiet = 0;
    long   limit = 40 * (long)beats.size() + 400;
    for (long k = 0; k < limit && (next < beats.size() || quiet < 40); k++) {
        int word;
        const beat *offer = next < beats.size() ? &beats[next] : nullptr;
        if (clock_cycle(b, offer, &word))
            next++;
        log.push_back(word);
        quiet = word ? 0 : quiet + 1;
    }

    size_t first = 0, last = 0;
    for (size_t k = 0; k < log.size(); k++)
        if (log[k]) {
            if (!r.words)
                first = k;
            last = k;
            r.words++;
        }
    r.span  = r.words ? (int)(last - first + 1) : 0;
    r.lost  = r.span - r.words;
    r.worst = RATE_WINDOW;
    if (r.span >= RATE_WINDOW) {
        int held = 0;
        for (size_t k = first; k < first + RATE_WINDOW; k++)
            held += log[k];
        r.worst = held;
        for (size_t k = first + RATE_WINDOW; k <= last; k++) {
            held += log[k] - log[k - RATE_WINDOW];
            r.worst = held < r.worst ? held : r.worst;
        }
    }
    return r;
}

// ------------------------------------------------------------
// Search
// ------------------------------------------------------------

static double uniform(void)
{
    return rand() / (RAND_MAX + 1.0);
}

static wide to_fixed(double pixels)
{
    return clamp_vertex((wide)floor(pixels * 256.0));
}

// The box is the vertices' box moved out by grow[], or the given one
struct shape {
    wide x[3];
    wide y[3];
    int  grow[4];
    int  given;
    int  box[4];
};

static triangle shape_triangle(const shape &s)
{
    triangle t = make_triangle(s.x, s.y, s.grow);
    if (t.live && s.given) {
        t.x_min = s.box[0];
        t.x_max = s.box[1];
        t.y_min = s.box[2];
        t.y_max = s.box[3];
    }
    return t;
}

// The fixed triangle of the workload's window streams: 8 quads in 5 blocks
static triangle filler(void)
{
    triangle t = {};
    const wide a[3] = {1621, -641, -980};
    const wide b[3] = {-1065, 1519, -454};
    const wide c[3] = {-273213, -1695749, 3748596};
    for (int i = 0; i < 3; i++) {
        t.a[i] = a[i];
        t.b[i] = b[i];
        t.c[i] = c[i];
    }
    t.x_min = 4;
    t.x_max = 10;
    t.y_min = 6;
    t.y_max = 12;
    t.live  = 1;
    return t;
}

struct score {
    int valid;
    int quads;
    int worst;
    int lost;
};

// Streams of copies of the triangle, of the triangle after the 8-quad
// filler and of the triangle after its partner, each in turn. The worst
// window decides, then the idle cycles.
static score evaluate(bench &b, const shape &s, const shape &partner)
{
    score v = {};
    triangle t = shape_triangle(s);
    triangle p = shape_triangle(partner);
    if (!t.live || !p.live)
        return v;
    v.quads = covered_quads(t);
    int partner_quads = covered_quads(p);
    if (v.quads < 8 || v.quads > 24 || partner_quads < 8 || partner_quads > 24)
        return v;

    std::vector<triangle> streams[3];
    triangle f = filler();
    for (int k = 0; k < 200 / v.quads + 2; k++)
        streams[0].push_back(t);
    for (int k = 0; k < 200 / (v.quads + 8) + 2; k++) {
        streams[1].push_back(f);
        streams[1].push_back(t);
    }
    for (int k = 0; k < 200 / (v.quads + partner_quads) + 2; k++) {
        streams[2].push_back(p);
        streams[2].push_back(t);
    }

    v.valid = 1;
    v.worst = RATE_WINDOW;
    for (const std::vector<triangle> &stream : streams) {
        result r = run_stream(b, stream);
        if (r.words != r.quads) {
            fprintf(stderr, "rate_search: %d east words for %ld covered quads\n", r.words, r.quads);
            exit(1);
        }
        v.worst = r.worst < v.worst ? r.worst : v.worst;
        v.lost  = r.lost > v.lost ? r.lost : v.lost;
    }
    return v;
}

static int worse(const score &a, const score &b)
{
    if (!a.valid)
        return 0;
    if (!b.valid)
        return 1;
    if (a.worst != b.worst)
        return a.worst < b.worst;
    return a.lost >= b.lost;
}

static shape random_shape(void)
{
    shape s = {};
    if (rand() % 2 == 0) {
        double tip_x  = uniform() * 24.0 - 4.0;
        double tip_y  = uniform() * 24.0 - 4.0;
        double angle  = uniform() * 2.0 * M_PI;
        double length = 6.0 + uniform() * 40.0;
        double base   = uniform() * 3.0;
        double end_x  = tip_x + cos(angle) * length;
        double end_y  = tip_y + sin(angle) * length;
        s.x[0] = to_fixed(tip_x);
        s.y[0] = to_fixed(tip_y);
        s.x[1] = to_fixed(end_x - sin(angle) * base / 2.0);
        s.y[1] = to_fixed(end_y + cos(angle) * base / 2.0);
        s.x[2] = to_fixed(end_x + sin(angle) * base / 2.0);
        s.y[2] = to_fixed(end_y - cos(angle) * base / 2.0);
    } else {
        for (int i = 0; i < 3; i++) {
            s.x[i] = to_fixed(uniform() * 28.0 - 6.0);
            s.y[i] = to_fixed(uniform() * 28.0 - 6.0);
        }
    }
    for (int k = 0; k < 4; k++)
        s.grow[k] = rand() % 2 ? 0 : rand() % 20 - 4;
    return s;
}

static shape moved_shape(const shape &s, int step)
{
    static const int REACH[4] = {1, 8, 64, 256};
    int   reach = REACH[step % 4];
    shape m = s;
    for (int i = 0; i < 3; i++) {
        m.x[i] = clamp_vertex(s.x[i] + (rand() % 9 - 4) * reach);
        m.y[i] = clamp_vertex(s.y[i] + (rand() % 9 - 4) * reach);
    }
    for (int k = 0; k < 4; k++)
        if (rand() % 8 == 0)
            m.grow[k] = rand() % 20 - 4;
    return m;
}

static void print_triangle(const char *label, const shape &s)
{
    triangle t = shape_triangle(s);
    printf(" %s (%lld,%lld) (%lld,%lld) (%lld,%lld) box x %d..%d y %d..%d", label, s.x[0], s.y[0], s.x[1], s.y[1],
           s.x[2], s.y[2], t.x_min, t.x_max, t.y_min, t.y_max);
}

static void print_case(const char *label, const shape &s, const shape &partner, const score &v)
{
    printf("%s: window %d, %d idle cycles, %d quads,", label, v.worst, v.lost, v.quads);
    print_triangle("triangle", s);
    print_triangle("after", partner);
    printf("\n");
}

static shape read_shape(char **argv)
{
    shape s = {};
    for (int i = 0; i < 3; i++) {
        s.x[i] = atoll(argv[2 * i]);
        s.y[i] = atoll(argv[2 * i + 1]);
    }
    s.given = 1;
    for (int k = 0; k < 4; k++)
        s.box[k] = atoi(argv[6 + k]);
    return s;
}

// STARTS random pairs of slivers and free triangles of 8 to 24 quads with
// any box, each climbed on the RTL by vertex and box moves of one of the two
// that keep or worsen the worst window. A fixed triangle, given as six
// vertex coordinates in 1/256 px and its box (x_min, x_max, y_min, y_max in
// pixels), is measured alone, after a copy of itself, or after a second
// triangle given the same way.
int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    if (argc < 4) {
        fprintf(stderr, "usage: rate_search STARTS STEPS SEED, or rate_search 0 0 0 TRIANGLE [PARTNER],"
                        " each X0 Y0 X1 Y1 X2 Y2 XMIN XMAX YMIN YMAX\n");
        return 2;
    }
    long starts = atol(argv[1]);
    int  steps  = atoi(argv[2]);
    srand((unsigned)atoi(argv[3]));

    bench b = {new Vmilos_rast, 0};
    start(b);

    if (starts == 0) {
        if (argc != 14 && argc != 24) {
            fprintf(stderr, "rate_search: a fixed triangle takes six coordinates and a box, and so does its partner\n");
            return 2;
        }
        shape s = read_shape(argv + 4);
        shape partner = argc == 24 ? read_shape(argv + 14) : s;
        score v = evaluate(b, s, partner);
        if (!v.valid) {
            fprintf(stderr, "rate_search: a fixed triangle covers fewer than 8 or more than 24 quads\n");
            return 1;
        }
        print_case("fixed", s, partner, v);
        return 0;
    }

    long  histogram[RATE_WINDOW + 1] = {0};
    long  climbed = 0;
    shape worst_shape = {}, worst_partner = {};
    score worst = {};

    for (long n = 0; n < starts; n++) {
        shape s, partner;
        score v;
        do {
            s = random_shape();
            partner = random_shape();
            v = evaluate(b, s, partner);
        } while (!v.valid);
        climbed++;
        for (int step = 0; step < steps; step++) {
            shape m = s, q = partner;
            if (rand() % 2)
                m = moved_shape(s, step);
            else
                q = moved_shape(partner, step);
            score w = evaluate(b, m, q);
            if (worse(w, v)) {
                s = m;
                partner = q;
                v = w;
            }
        }
        histogram[v.worst]++;
        if (worse(v, worst)) {
            worst = v;
            worst_shape = s;
            worst_partner = partner;
        }
        if (v.worst < RATE_LIMIT)
            print_case("miss", s, partner, v);
        fflush(stdout);
    }

    for (int k = 0; k <= RATE_WINDOW; k++)
        if (histogram[k])
            printf("worst window %3d  pairs %ld\n", k, histogram[k]);
    printf("climbed %ld pairs of triangles of 8 to 24 quads, %ld cycles\n", climbed, b.cycle);
    print_case("worst", worst_shape, worst_partner, worst);
    delete b.top;
    return 0;
}
