TAPS = 16
PATHS = 4
BLOCK = 128
FIRST_INDEX = 15
CLEAN_AFTER = 272
SLOT = 8


# WORD FORMATS

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split32(word):
    return (signed(word >> 16, 16), signed(word, 16))


def join32(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def split24(word):
    return (signed(word >> 12, 12), signed(word, 12))


def join24(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b)"""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


# SETTINGS

class Settings:
    def __init__(self, delay=None, fine_delay=None, mu=None, dref=0, step=0,
                 weight=None, couple=None):
        self.delay = list(delay or [0] * PATHS)
        self.fine_delay = list(fine_delay or [0] * PATHS)
        self.mu = list(mu or [0] * PATHS)
        self.dref = dref
        self.step = step
        self.weight = list(weight or [(0, 0)] * PATHS)
        self.couple = [list(row) for row in (couple or [[(0, 0)] * PATHS] * PATHS)]

    def align_word(self, path):
        return (self.delay[path] & 0xFF) | ((self.fine_delay[path] & 3) << 8) | \
            ((self.mu[path] & 0xFF) << 16)

    def words(self):
        """Register image: ALIGN0..3, DREF, STEP, WEIGHT0..3, COUPLE 0x10..0x1F."""
        image = [self.align_word(p) for p in range(PATHS)]
        image += [self.dref & 0xFF, self.step & 0x1F]
        image += [join32(w) for w in self.weight]
        image += [join32(self.couple[p][q]) for p in range(PATHS) for q in range(PATHS)]
        return image


# FIR CORRECTOR

def fir_output(taps, line):
    """taps[k] and line[k] = x[n-k]; both complex 16-bit."""
    acc_i = 0
    acc_q = 0
    for k in range(TAPS):
        product = cmul(taps[k], line[k])
        acc_i += product[0]
        acc_q += product[1]
    return (sat((acc_i + (1 << 13)) >> 14, 16), sat((acc_q + (1 << 13)) >> 14, 16))


def fir_stream(taps, samples):
    line = [(0, 0)] * TAPS
    out = []
    for x in samples:
        line = [x] + line[:-1]
        out.append(fir_output(taps, line))
    return out


# FEEDBACK ALIGNMENT

def aligned_feedback(line, fine_delay, mu):
    """line[j] is the j-th newest feedback sample (12-bit parts)."""
    near = line[fine_delay]
    far = line[fine_delay + 1]
    return tuple(((256 - mu) * near[c] + mu * far[c]) >> 4 for c in range(2))


# MIXER AND ERROR

def estimate(weight, afb):
    acc_i = 0
    acc_q = 0
    for p in range(PATHS):
        product = cmul(weight[p], afb[p])
        acc_i += product[0]
        acc_q += product[1]
    return (sat((acc_i + (1 << 13)) >> 14, 16), sat((acc_q + (1 << 13)) >> 14, 16))


def error(reference, est):
    return (sat(reference[0] - est[0], 16), sat(reference[1] - est[1], 16))


# CORRELATOR AND CROSS-PATH UPDATE

def gradient(err, drive, n0, tap):
    """err[n] and drive[n] indexed by sample number; drive is a_q."""
    acc_i = 0
    acc_q = 0
    for i in range(FIRST_INDEX, BLOCK):
        product = cmul_conj(err[n0 + i], drive[n0 + i - tap])
        acc_i += product[0]
        acc_q += product[1]
    return (sat(acc_i >> 16, 24), sat(acc_q >> 16, 24))


def delta(couple_row, grads, step):
    acc_i = 0
    acc_q = 0
    for q in range(PATHS):
        product = cmul(couple_row[q], grads[q])
        acc_i += product[0]
        acc_q += product[1]
    return (sat(acc_i >> (14 + step), 16), sat(acc_q >> (14 + step), 16))


def block_update(err, aligned, settings, n0, active):
    """aligned[q][n] = a_q[n]; active[p][k] the active taps. Returns g, d, w_new."""
    grads = [[gradient(err, aligned[q], n0, k) for k in range(TAPS)] for q in range(PATHS)]
    deltas = []
    new_taps = []
    for p in range(PATHS):
        row = settings.couple[p]
        d_p = [delta(row, [grads[q][k] for q in range(PATHS)], settings.step)
               for k in range(TAPS)]
        deltas.append(d_p)
        new_taps.append([(sat(active[p][k][0] + d_p[k][0], 16),
                          sat(active[p][k][1] + d_p[k][1], 16)) for k in range(TAPS)])
    return grads, deltas, new_taps


# SAMPLE STREAM

class Stream:
    """Drive samples since the last reset or BIST, with clean flags.

    offer() takes a sample at the drive pins in a given cycle and applies the
    acceptance rules: a sample less than SLOT cycles after the previous accepted
    one is dropped, a longer interval is a gap, and either restarts the count of
    272 samples before a block can be clean. lines[p] is the feedback line of
    path p (f[0] newest) as it stands for this sample.
    """

    def __init__(self):
        self.x = []
        self.cycle = []
        self.lines = []
        self.clean = []
        self.since_event = 0
        self.drop = False

    def offer(self, cycle, x, lines):
        if self.cycle:
            interval = cycle - self.cycle[-1]
            if interval < SLOT:
                self.drop = True
                self.since_event = 0
                return False
            if interval > SLOT:
                self.since_event = 0
        self.x.append(x)
        self.cycle.append(cycle)
        self.lines.append([list(line) for line in lines])
        self.clean.append(self.since_event >= CLEAN_AFTER)
        self.since_event += 1
        return True

    def push(self, x, lines):
        """A sample one slot after the previous one."""
        cycle = self.cycle[-1] + SLOT if self.cycle else 0
        return self.offer(cycle, x, lines)

    def __len__(self):
        return len(self.x)

    def block_clean(self, n0):
        return n0 >= 0 and n0 + BLOCK <= len(self.x) and \
            all(self.clean[n0:n0 + BLOCK])

    def aligned_drive(self, path, settings):
        d = settings.delay[path]
        return [self.x[n - d] if n - d >= 0 else (0, 0) for n in range(len(self.x))]

    def afb(self, path, settings):
        return [aligned_feedback(self.lines[n][path], settings.fine_delay[path],
                                 settings.mu[path]) for n in range(len(self.x))]

    def errors(self, settings):
        afbs = [self.afb(p, settings) for p in range(PATHS)]
        out = []
        for n in range(len(self.x)):
            ref = self.x[n - settings.dref] if n - settings.dref >= 0 else (0, 0)
            est = estimate(settings.weight, [afbs[p][n] for p in range(PATHS)])
            out.append(error(ref, est))
        return out

    def update(self, settings, n0, active):
        err = self.errors(settings)
        aligned = [self.aligned_drive(q, settings) for q in range(PATHS)]
        return block_update(err, aligned, settings, n0, active)


# AMPLIFIER USED BY THE TESTBENCH AND THE STUDY

def amplifier(response, newer, older):
    """Two-tap complex response (Q1.14) on two outputs, rounded to Q1.11."""
    acc = [0, 0]
    for h, y in ((response[0], newer), (response[1], older)):
        product = cmul(h, y)
        acc[0] += product[0]
        acc[1] += product[1]
    return (sat((acc[0] + (1 << 17)) >> 18, 12), sat((acc[1] + (1 << 17)) >> 18, 12))
